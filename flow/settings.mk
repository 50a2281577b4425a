# -----------------------------------------------------------------------------
# settings.mk
# Tools, kit views and thread count of the flow
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
YOSYS    ?= yosys
OPENROAD ?= openroad
PYTHON   ?= python3
THREADS  ?= 4

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEF      := $(PLATFORM_DIR)/lef
KIT_LIB      := $(PLATFORM_DIR)/lib/NLDM

# RVT first; LVT and SLVT are open to timing repair only
SYNTH_VT := R
PLACE_VT := R L SL

# Each Vt family at a corner (SS, TT or FF). The kit has two releases of some
# families at FF, and the older one is taken, as at the other corners.
lib_family = $(firstword $(wildcard $(KIT_LIB)/asap7sc7p5t_$(1)_$(2)VT_$(3)_nldm_*.lib*))
LIB_CORNER = $(foreach vt,$(1),$(foreach family,AO INVBUF OA SIMPLE SEQ,$(call lib_family,$(family),$(vt),$(2))))
LIB_SS = $(call LIB_CORNER,$(1),SS)
