# four-engine derivative: the frozen RTL at four engines (e4/design.json
# defines SALZBURG_DE_ENGINES), built in build/e4 with the outline, grid and
# settings of flow/e4.mk; 'make e4-TARGET' makes any target of the flow or of
# the project's checks for the derivative, as 'make e4-gds' or 'make e4-scan-shift'
E4_BUILD := $(BUILD)/e4
E4_SETTINGS := VARIANT=e4 BUILD=$(E4_BUILD) ENGINES=4 DESIGN=e4/design.json

.PHONY: e4

e4-%:
	$(MAKE) $(E4_SETTINGS) $*

# the derivative from its RTL to GDS and feed points
e4: e4-gds e4-sources
