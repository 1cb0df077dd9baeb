# Layout picture

LAYOUT_PICTURE ?= runs/ctd_layout.png

# Read the routed DEF, which the finishing stage writes beside 6_final.odb
layout-picture: scripts/layout_picture.py $(FLOW_DIR)/6_final.odb
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	$(PYTHON_EXE) scripts/layout_picture.py --def $(FLOW_DIR)/final.def --lef $(SC_LEF) --lef $(SRAM_LEF) \
		--width 1000 --mark '^u_.bank.\.u_clk[01]_gate' --mark-label "SRAM clock gate" \
		--mark '^(spare_g[0-9]+)_' --mark-label "spare group" --out $(LAYOUT_PICTURE)

.PHONY: layout-picture
