RTL_knn_tile := $(shell $(PYTHON) scripts/design_files.py designs/knn_tile.json)
MACROS_knn_tile := fakeram_256x128 fakeram_256x64 fakeram7_256x32
PARTITIONS_knn_tile :=
TOP_LAYER_knn_tile := M6
