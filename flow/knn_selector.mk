RTL_knn_selector := $(shell $(PYTHON) scripts/design_files.py designs/knn_selector.json)
MACROS_knn_selector := fakeregfile_64x64
PARTITIONS_knn_selector :=
TOP_LAYER_knn_selector := M6
