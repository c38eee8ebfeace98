# model targets

# Reorder protocol models, run outside CI
.PHONY: model model-check vectors
model:
	model/murphi/run_models.sh $(BUILD)/model

# Reference model against the directed cases
model-check:
	python3 -B model/check_cases.py
	python3 -B model/check_cases.py --self-test

# Bench vectors from the reference model
vectors:
	python3 -B model/gen_vectors.py
