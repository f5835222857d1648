# The partitions' RTL is read only for their ports: synthesis takes them as black boxes with their Liberty views.
RTL_knn_top := $(shell $(PYTHON) scripts/design_files.py designs/knn_top.json)
MACROS_knn_top := fakeregfile_128x64
PARTITIONS_knn_top := knn_tile knn_selector
TOP_LAYER_knn_top := M7
