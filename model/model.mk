# model targets

# reference model checks
.PHONY: model-check vectors

model-check:
	python3 -B model/check_cases.py
	python3 -B model/check_cases.py --self-test

vectors:
	python3 -B model/gen_vectors.py
