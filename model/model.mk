# model targets

# Reorder protocol models, run outside CI
.PHONY: model
model:
	model/murphi/run_models.sh $(BUILD)/h_murphi

# end of reorder protocol models
