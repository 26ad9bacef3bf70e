# PIN MAPS
# Pins of each level by group, edge and layer, read from its final DEF.
PIN_MAPS := $(BUILD)/pin_map

pin-map: $(PIN_MAPS)/rpa_port.txt $(PIN_MAPS)/rpa_top.txt

$(PIN_MAPS)/%.txt: $(LAYOUT)/%/final.def flow/pin_map.py
	mkdir -p $(@D)
	python3 flow/pin_map.py --by-prefix $< > $@

.PHONY: pin-map
