# release 2.2, the sources
# The divert bit is kept as patches of its own in divert/ (RTL, model, bench
# and the model's self-test), applied after the patches that 2.0 builds from
# (those of 1.1 in eco/) to a copy in $(DIVERT_SRC), rebuilt when the content
# of a source or a patch changes.
DIVERT = $(BUILD)/divert
DIVERT_SRC = $(DIVERT)/src
DIVERT_PATCHES = $(wildcard divert/rtl.patch $(REFUSE_PATCH) $(addprefix divert/,model.patch tb.patch tests.patch))

DIVERT_RTL_FILES = $(RTL_FILES:%=$(DIVERT_SRC)/%)
DIVERT_MODEL_FILES = $(DIVERT_SRC)/model/cls_model_pkg.sv
DIVERT_BENCH_FILES = $(BENCH_FILES:%=$(DIVERT_SRC)/%)
DIVERT_SELFTEST_FILES = $(SELFTEST_FILES:%=$(DIVERT_SRC)/%)

$(DIVERT)/src.stamp: $(ECO_SOURCES) $(ECO_PATCHES) $(DIVERT_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES) $(DIVERT_PATCHES))
$(DIVERT_SRC)/patched: $(DIVERT)/src.stamp
	rm -rf $(DIVERT_SRC)
	mkdir -p $(DIVERT_SRC)/tests/cases
	cp -r rtl model tb $(DIVERT_SRC)
	cp tests/cases/model_selftest.sv $(DIVERT_SRC)/tests/cases
	for patch in $(ECO_PATCHES) $(DIVERT_PATCHES); do patch -s -p1 -d $(DIVERT_SRC) < $$patch || exit 1; done
	touch $@
$(sort $(DIVERT_BENCH_FILES) $(DIVERT_SELFTEST_FILES)): $(DIVERT_SRC)/patched ;

.PHONY: divert-src
divert-src: $(DIVERT_SRC)/patched
