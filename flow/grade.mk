# Speed grade builds

# Copy release 1.2's sources and apply its patches, which the grade's top and benches read
GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := $(ECO_PATCHES_1.2)

$(GRADE_SRC)/applied: $(GRADE_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/*.sv model/*.py)
	@for patch in $(GRADE_PATCHES); do test -f $$patch || { echo "grade-sources: FAIL (missing $$patch)"; exit 1; }; done
	$(call apply_patches,$(GRADE_SRC),$(GRADE_PATCHES))
	sha256sum $(GRADE_PATCHES) > $@

$(GRADE_SRC)/rtl/%.sv $(GRADE_SRC)/tb/%.sv: $(GRADE_SRC)/applied
	@test -f $@

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/applied
