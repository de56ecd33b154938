# Picture of the changed top with its spares and new wiring
# The die is drawn from a copy of the DEF without its wires, so that the
# marks show.
ECO_COUNT_SATURATE_IMAGE := doc/images/lc_top_eco_count_saturate.png
.PHONY: eco-count-saturate-image

# The image tools take every core unless they are limited
eco-count-saturate-image: export MAGICK_THREAD_LIMIT := 2

eco-count-saturate-image:
	@for file in $(ECO_COUNT_SATURATE_FINAL)/lc_top.def $(ECO_COUNT_SATURATE_START).def \
		$(ECO_COUNT_SATURATE_PNR)/mapping.tsv $(ECO_COUNT_SATURATE_PNR)/nets.tsv; do \
	  test -f $$file || { echo "FAIL no $$file: make eco-count-saturate VARIANT=$(ECO_COUNT_SATURATE_VARIANT) first"; exit 1; }; \
	done
	@mkdir -p $(ECO_COUNT_SATURATE_PNR)/logs
	awk '/^(SPECIAL)?NETS /{skip=1} !skip{print} /^END (SPECIAL)?NETS/{skip=0}' \
		$(ECO_COUNT_SATURATE_FINAL)/lc_top.def > $(ECO_COUNT_SATURATE_FINAL)/cells_only.def
	LEVEL=lc_top LC_VARIANT=$(ECO_COUNT_SATURATE_VARIANT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) \
	TECH_TCL=$(ECO_COUNT_SATURATE_TECH)/tech.tcl SLICE_VIEWS=$(ECO_COUNT_SATURATE_VIEWS) CORNER=SS \
	IMAGE_DEF=$(ECO_COUNT_SATURATE_FINAL)/cells_only.def IMAGE_DIE=1 \
	IMAGE_FILE=$(ECO_COUNT_SATURATE_FINAL)/routed_die.png QT_QPA_PLATFORM=offscreen \
	openroad -threads 2 -exit -no_splash $(FLOW_DIR)/image.tcl > $(ECO_COUNT_SATURATE_PNR)/logs/image.log 2>&1 \
		|| { tail -n 20 $(ECO_COUNT_SATURATE_PNR)/logs/image.log; exit 1; }
	python3 scripts/mark_spares.py $(ECO_COUNT_SATURATE_FINAL)/lc_top.def $(ECO_COUNT_SATURATE_START).def \
		$(ECO_COUNT_SATURATE_FINAL)/routed_die.png --lef $(ECO_COUNT_SATURATE_LEFS) \
		--mapping $(ECO_COUNT_SATURATE_PNR)/mapping.tsv \
		--nets $(ECO_COUNT_SATURATE_PNR)/nets.tsv --top-layer $(ECO_COUNT_SATURATE_TOP_LAYER) \
		--title 'count_saturate: metal-only change on the spare-cell base' \
		--output $(ECO_COUNT_SATURATE_FINAL)/marked.png
	convert $(ECO_COUNT_SATURATE_FINAL)/marked.png -resize 640 -colors 32 PNG8:$(ECO_COUNT_SATURATE_IMAGE)
	@rm -f $(ECO_COUNT_SATURATE_FINAL)/cells_only.def
	@echo "eco count_saturate: $(ECO_COUNT_SATURATE_IMAGE), $$(stat -c %s $(ECO_COUNT_SATURATE_IMAGE)) bytes"
