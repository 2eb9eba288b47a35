# flow configuration of the derivative at TAPS = 3: the base's settings, then the derivative's own
include $(dir $(DESIGN_CONFIG))config.mk
include $(dir $(DESIGN_CONFIG))taps3.mk
