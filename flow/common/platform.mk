# PLATFORM
export PLATFORM = asap7

# Vt flavours: LVT is the base and gives the flops and clock buffers, RVT and SLVT are for repair.
export ASAP7_USE_VT = LVT RVT SLVT

# CORNERS
# The platform's default corner is the fast one, so synthesis and single-corner steps take SS.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# LIBRARIES OUTSIDE THE FLOW
# Synthesis and the timing views run outside the flow, so they name the platform's files here.
# $(call cell_libs,SS|TT|FF)
NLDM_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_TAGS = LVT RVT SLVT
cell_libs = $(foreach vt,$(VT_TAGS),\
  $(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(NLDM_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SYNTH_LIBS = $(call cell_libs,SS)
SYNTH_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# SRAM MACROS
MACRO_NAMES = fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(NLDM_DIR)/$(name).lib)
MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)

# CELLS KEPT OUT
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, and the scan swap after the floorplan needs
# one for every flop. The xp and x1p cells stay out as the platform has them, to ease routing.
DONT_USE_PATTERNS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
override export DONT_USE_CELLS = $(DONT_USE_PATTERNS)

# Synthesis also keeps the scan flops out, since only the swap puts them in.
SYNTH_DONT_USE = $(DONT_USE_PATTERNS) SDF*
