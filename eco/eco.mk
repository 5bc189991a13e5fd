# ============================================================================
# eco.mk
# Release 1.2 broadcast ECO on the release 1.1 top
# ============================================================================

ECO     := $(BUILD)/eco
ECO_SRC := $(ECO)/src

# ---------------------------------------------------------------- patched sources
# The frozen RTL and testbench are copied and patched, so the release 1.1
# sources stay as they were taped out.
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/stamp

.PHONY: eco-sources
