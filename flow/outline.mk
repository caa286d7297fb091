# The outline that a build lays out: full, release 1.4's outline, or compact,
# the outline of release 1.5. Each has its own settings file, layout folder,
# sign-off configuration and hand-off cell name.
ifndef OUTLINE_NAME
OUTLINE ?= full
ifeq ($(OUTLINE),full)
OUTLINE_NAME = bp_slice
CONFIG_NAME = bp_slice-1g2
VIEW_CELL = bp_slice
PIN_TABLE = flow/pins.tsv
else ifeq ($(OUTLINE),compact)
OUTLINE_NAME = bp_slice-compact
CONFIG_NAME = bp_slice-compact
VIEW_CELL = bp_slice_compact
PIN_TABLE = flow/pins_compact.tsv
else
$(error OUTLINE must be full or compact, not $(OUTLINE))
endif
export FLOW_OUTLINE = $(OUTLINE)
OUTLINE_SETTINGS = flow/outline_$(OUTLINE).tcl
BUILD = build/$(OUTLINE_NAME)
SIGNOFF_OUT = build/signoff
CONFIG = signoff/$(CONFIG_NAME).toml
SIGNOFF_RUN = $(SIGNOFF_OUT)/$(CONFIG_NAME)
EARLY_RUN = $(SIGNOFF_RUN).early
# a floorplan variant: a settings file read after the outline's, laid out in a
# folder of its own
ifdef VARIANT
export FLOW_VARIANT = $(VARIANT)
BUILD = build/$(OUTLINE_NAME)-$(basename $(notdir $(VARIANT)))
OUTLINE_SETTINGS += $(VARIANT)
EARLY_RUN = $(SIGNOFF_RUN)-$(basename $(notdir $(VARIANT))).early
endif
CHECKS = $(BUILD)/checks
endif
