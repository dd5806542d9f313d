# Release 1.3: the clock gates' test pin on scan_en, as a metal-only patch on release 1.2's database.
# rtl/, design.json, the constraints and the flow's stage scripts stay release 1.2's, so that the
# stages up to the ECO round rebuild its signed database; base_layout.sha256 holds that database's
# final netlist and DEF. The RTL change is scan_en_test_pin.patch, applied to a copy in build/eco.

ECO_BUILD = build/eco
ECO_DESIGN = $(ECO_BUILD)/design.json
METAL_RESULTS = build/flow/results/ihp-sg13g2/crozon_fep/metal
METAL_SYNTH = build/flow/results/ihp-sg13g2/crozon_fep/metal_synth
BASE_RESULTS = $(ECO_RESULTS)

.PHONY: eco-rtl

# The new RTL: a copy of rtl/ with the patch, and a design file that names it
eco-rtl:
	@rm -rf $(ECO_BUILD)/stage && mkdir -p $(ECO_BUILD)/stage
	@cp -r rtl $(ECO_BUILD)/stage/
	patch -s -p1 -d $(ECO_BUILD)/stage < eco/scan_en_test_pin.patch
	@python3 -c "import json; d = json.load(open('design.json')); \
		d['files'] = ['$(ECO_BUILD)/' + f for f in d['files']]; \
		print(json.dumps(d, indent=2))" > $(ECO_BUILD)/stage/design.json
	@for file in $(ECO_BUILD)/stage/rtl/*.sv $(ECO_BUILD)/stage/design.json; do \
		target=$(ECO_BUILD)/$${file#$(ECO_BUILD)/stage/}; mkdir -p $$(dirname $$target); \
		cmp -s $$file $$target || cp $$file $$target; done
	@rm -rf $(ECO_BUILD)/stage
