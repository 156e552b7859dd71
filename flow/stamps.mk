# Content stamps, included by the top Makefile before the layout targets
#
# A stage runs again when the content of one of its inputs changes, whatever the files' dates
# say. $(call inputs_of,OUTPUT,INPUTS) makes OUTPUT depend on OUTPUT.inputs, which holds the
# inputs' hashes and is rewritten only when one of them changes.

.PHONY: FORCE
FORCE:

define inputs_of
$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(1): $(1).inputs
endef
