# RELEASE 1.4 ECO
# Release 1.1's patches, release 1.2's and then those of this folder change a copy of the RTL
# and the testbench. Release 1.3 changed no source, so this copy is release 1.3's RTL with the
# macro CE pins held low in test mode, and release 1.2's bench with a test-mode window.
ECO_SRC      := build/eco14/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/1.2/*.patch)) $(sort $(wildcard eco/1.4/*.patch))
ECO_SOURCES  := rtl tb tests model

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# PATCHED SOURCES
build/eco14/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $$(find $(ECO_SOURCES) -type f | sort) $(ECO_PATCHES) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SRC)/patched: build/eco14/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 tests/cases/generate.py > generate.log
	touch $@

$(filter $(ECO_SRC)/%,$(RTL_FILES)): $(ECO_SRC)/patched ;
