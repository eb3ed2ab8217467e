# Release 1.1: a functional ECO on release 1.0's routed top

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch

# Patched copy of the RTL and the testbench
# Release 1.0's sources stay as they are. The copy is laid anew whenever a source or a patch changes.
$(ECO1_SRC)/applied: $(STAMPS)/top_sources.list $(call sums,$(TOP_RTL) $(wildcard tb/*.sv) $(ECO1_PATCHES))
	@echo "eco1: patched sources"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/applied
