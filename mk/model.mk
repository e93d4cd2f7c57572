# ============================================================================
# model.mk  Reference model unit tests
# ============================================================================

PYTHON ?= python3

.PHONY: model-test

model-test:
	cd $(ROOT) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
