# TEST VECTORS
VECTOR_CASES := workload random hits pages errors config resets exact27 skewed padded
VECTOR_CHECK_DIR := build/model/cases
VECTOR_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: vectors vectors-check

vectors:
	$(VECTOR_PYTHON) model/gen_vectors.py --out tests/cases $(VECTOR_CASES)

# Self-check of the model, then a fresh generation that must match the committed vectors
vectors-check:
	$(VECTOR_PYTHON) -m unittest model/test_model.py
	rm -rf $(VECTOR_CHECK_DIR)
	$(VECTOR_PYTHON) model/gen_vectors.py --out $(VECTOR_CHECK_DIR) $(VECTOR_CASES)
	diff -r tests/cases $(VECTOR_CHECK_DIR)
