MODEL_DIR := model

model:
	$(PYTHON) $(MODEL_DIR)/check_model.py

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py
	$(PYTHON) $(MODEL_DIR)/gen_tables.py
