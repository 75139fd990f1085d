# REFERENCE MODEL

.PHONY: model
model:
	python3 -B -m model.test_mdu_model
