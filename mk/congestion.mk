# congestion map of each level at a stage, from the route guides of its
# database: the guides and the gcell grid are written next to the database,
# the picture and the summary as congestion_STAGE.png and .txt
CONGESTION_STAGE ?= 5_1_grt

# $(1) level folder, $(2) layout settings, $(3) global route script
define congestion_map
	$(call missing,$(1)/$(CONGESTION_STAGE).odb)
	@mkdir -p $(1)/logs
	@echo "$(CONGESTION_STAGE).guide"; $(2) GUIDES_DB=$(1)/$(CONGESTION_STAGE).odb GUIDES_FILE=$(1)/$(CONGESTION_STAGE).guide \
	  GUIDES_GRID=$(1)/$(CONGESTION_STAGE).grid GLOBAL_ROUTE_TCL=$(3) \
	  $(call layout,flow/route_guides.tcl,$(1)/logs/route_guides_$(CONGESTION_STAGE).log)
	python3 flow/congestion_map.py $(1)/$(CONGESTION_STAGE).guide $(1)/$(CONGESTION_STAGE).grid \
	  --png $(1)/congestion_$(CONGESTION_STAGE).png --summary $(1)/congestion_$(CONGESTION_STAGE).txt
endef

.PHONY: congestion-map-slice congestion-map-top
congestion-map-slice:
	$(call congestion_map,$(SLICE),$(SLICE_ENV),flow/slice/global_route.tcl)
congestion-map-top:
	$(call congestion_map,$(TOP),$(TOP_LAYOUT_ENV),flow/top/global_route.tcl)

# The derivative's maps at global routing in doc/images are generated
# files, written by this target alone from flow/route_guides.tcl and
# flow/congestion_map.py.
ifneq ($(abspath $(SLICE)),$(abspath $(T6_SLICE)))
.PHONY: congestion-images-t6
congestion-images-t6:
	$(MAKE) --no-print-directory t6-congestion-map-slice t6-congestion-map-top CONGESTION_STAGE=5_1_grt
	cp $(T6_SLICE)/congestion_5_1_grt.png doc/images/cls_slice_t6_congestion.png
	cp $(T6_TOP)/congestion_5_1_grt.png doc/images/cls_top_t6_congestion.png
	@echo "generated doc/images/cls_slice_t6_congestion.png and doc/images/cls_top_t6_congestion.png"
endif

# a guide file that is empty, and one with a guide on a layer that the
# technology does not have
CONGESTION_CASE = $(BUILD)/cases/congestion
cases: congestion-case
.PHONY: congestion-case
congestion-case: congestion-map-slice
	$(call missing,$(SLICE)/$(CONGESTION_STAGE).guide $(SLICE)/$(CONGESTION_STAGE).grid)
	mkdir -p $(CONGESTION_CASE)
	rm -f $(CONGESTION_CASE)/*.png
	: > $(CONGESTION_CASE)/empty.guide
	sed '0,/ M3$$/s/ M3$$/ M12/' $(SLICE)/$(CONGESTION_STAGE).guide > $(CONGESTION_CASE)/unknown_layer.guide
	if cmp -s $(SLICE)/$(CONGESTION_STAGE).guide $(CONGESTION_CASE)/unknown_layer.guide; then echo "the case left the guides unchanged"; exit 1; fi
	for guides in empty unknown_layer; do \
	  $(call expect_failure,python3 flow/congestion_map.py $(CONGESTION_CASE)/$$guides.guide $(SLICE)/$(CONGESTION_STAGE).grid \
	    --png $(CONGESTION_CASE)/$$guides.png --summary $(CONGESTION_CASE)/$$guides.txt 2> $(CONGESTION_CASE)/$$guides.log); \
	  cat $(CONGESTION_CASE)/$$guides.log; \
	  test ! -e $(CONGESTION_CASE)/$$guides.png || { echo "a map was drawn from $$guides.guide"; exit 1; }; \
	done
	grep -q '^FAIL .*empty.guide: no route guides' $(CONGESTION_CASE)/empty.log
	grep -q '^FAIL .*unknown_layer.guide:[0-9]*: net .* has a guide on M12, which is no routing layer' $(CONGESTION_CASE)/unknown_layer.log
