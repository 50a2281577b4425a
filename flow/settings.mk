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

# Slow corner of each Vt family, by family suffix
lib_family = $(wildcard $(KIT_LIB)/asap7sc7p5t_$(1)_$(2)VT_SS_nldm_*.lib*)
LIB_SS = $(foreach vt,$(1),$(foreach family,AO INVBUF OA SIMPLE SEQ,$(call lib_family,$(family),$(vt))))
