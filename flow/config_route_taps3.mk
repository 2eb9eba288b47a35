# flow configuration of the derivative at TAPS = 3 from the clock tree on: the base's settings, then the
# derivative's own
include $(dir $(DESIGN_CONFIG))config_route.mk
include $(dir $(DESIGN_CONFIG))taps3.mk
