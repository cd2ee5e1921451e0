# Release 1.1 ECO on the routed release 1.0 top

ECO := $(BUILD)/eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests model

.PHONY: eco-sources

# Copy the released sources and apply the patches, in name order
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/*.sv model/*.py)
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: FAIL (no patch in eco/)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "eco-sources: applying $$(basename $$patch)"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || \
	    { echo "eco-sources: FAIL ($$(basename $$patch) does not apply)"; exit 1; }; \
	done
	sha256sum $(ECO_PATCHES) > $@

eco-sources: $(ECO_SRC)/applied
