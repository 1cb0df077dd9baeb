# Layout picture

LAYOUT_PICTURE ?= runs/ctd_layout.png
layout-picture: $(FLOW_DIR)/ctd.gds
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_DIR)/ctd.gds $(PLATFORM_DIR)/sky130hd.lyp $(LAYOUT_PICTURE) 800

.PHONY: layout-picture
