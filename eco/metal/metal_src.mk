# metal revision 1 of release 1.3: release 1.1's patched sources with the patches of eco/metal
METAL_BUILD ?= build/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))
METAL_DESIGN = $(METAL_SRC)/design.json

# The copy is made again when one of its inputs changes in content, as release 1.1's copy is.
METAL_SRC_INPUTS = $(ECO_SRC_INPUTS) $(METAL_PATCHES)
$(METAL_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; for file in $(METAL_SRC_INPUTS); do echo "$$file $$(sha256sum < $$file)"; done | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

# release 1.1's patches first, then the revision's, each in name order
$(METAL_DESIGN): $(METAL_BUILD)/src.sum
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r design.json rtl tb $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	    patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_paths.py $(METAL_SRC)

.PHONY: metal-src
metal-src: $(METAL_DESIGN)
