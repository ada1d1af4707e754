# ==========================================================================
# config.mk
# Stage top level, flow settings
# ==========================================================================

export MRS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = mrs
export DESIGN_NICKNAME = mrs
export PLATFORM        = asap7

# Threads of every tool run, whatever the calling make was given
export TOP_THREADS = 14

# --------------------------------------------------------------------------
# Slice views
# --------------------------------------------------------------------------

# Written by the slice flow. Another set, such as an abstract made from the
# outline, can be named on the make command line.
SLICE_VIEWS    ?= $(MRS_ROOT)/build/mrs_slice/views
SLICE_LEF      ?= $(SLICE_VIEWS)/mrs_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/mrs_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/mrs_slice_fast.lib
export SLICE_LEF SLICE_LIB_SLOW SLICE_LIB_FAST

# The slice's layout, merged into the top's GDS
SLICE_GDS ?= $(MRS_ROOT)/build/mrs_slice/final.gds

# --------------------------------------------------------------------------
# Kit views of the own stages
# --------------------------------------------------------------------------

TOP_KIT = $(FLOW_HOME)/platforms/asap7

export TOP_LEFS      = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
                       $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export TOP_SLOW_LIBS = $(filter-out %FAKE.lib, \
                       $(foreach vt,LVT RVT SLVT,$(wildcard $(TOP_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
export TOP_FAST_LIBS = $(subst _SS_nldm_,_FF_nldm_,$(TOP_SLOW_LIBS))
export TOP_RC_TCL    = $(TOP_KIT)/setRC.tcl
export TOP_TRACKS    = $(TOP_KIT)/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The top's own modules and the shared wrappers. The slice is a black box
# taken from its Liberty view.
TOP_RTL = $(filter-out $(wildcard $(MRS_ROOT)/rtl/mrs_slice*.sv $(MRS_ROOT)/rtl/mrs_sram_*.sv), \
                       $(wildcard $(MRS_ROOT)/rtl/*.sv))

export VERILOG_FILES          = $(TOP_RTL)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = mrs_slice
export SDC_FILE               = $(MRS_ROOT)/constraints/mrs.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833.3

export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)

# Slow corner and three flavours. The first gives the flops and the clock
# buffers. SLVT is held to a quarter of the cells after placement.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Every module keeps its hierarchy, so that placement finds its cells by
# instance name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# DFFHQx4 has no scan twin, so it is kept out of mapping. The platform sets
# DONT_USE_CELLS after this file, so top.mk passes it on the command line.
export TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The repairs may size the scan flops that replaced the plain ones, since
# a station's scan flop (SDFHx1) driving a long net was the last setup miss
# of R017.
export TOP_REPAIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Sizes in um, before they are put on the slice grid. Channels between
# slices must stay at or under 12 um. Between the west half station and
# the mid station the south channel carries the spine and register bus
# three times (west station to mid station, mid station to half station,
# half station to slices 2 and 3) and the read data back, about 470
# horizontal nets against about 570 tracks at 17.28 um. There the global
# router sent about 70 nets through the north strip and the channels
# between slices (R011), so the channel is 23.76 um.
export TOP_SLICE_COUNT   = 8
export TOP_WEST_WIDTH    = 40.0
export TOP_SOUTH_HEIGHT  = 24.0
export TOP_NORTH_HEIGHT  = 4.0
export TOP_CHANNEL_WIDTH = 8.0
export TOP_EAST_MARGIN   = 2.0

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# Modelled bumps: each rail on a square lattice of this pitch, the two
# lattices half a pitch apart. A bump feeds the M9 straps under its pad.
export TOP_BUMP_PITCH    = 50.0
export TOP_BUMP_PAD      = 16.0
export TOP_SUPPLY_LAYERS = M8 M9

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export TOP_PLACE_DENSITY = 0.55

# Modules whose cells global placement keeps in the west region, and in
# windows of the south channel centred on the clock pin and on each half of
# the slice row. The west station's window lies just west of the west half
# station's, about half way between the west region and the mid station,
# because from the west region its paths to the mid station crossed 480 um
# and missed by up to 184 ps at global route. In one window with the half
# station, global routing overflowed there.
export TOP_WEST_MODULES = u_core_reset_sync u_csr_reset_sync u_csr_port u_csr_core \
                          u_ingress u_count_return
export TOP_MID_MODULES  = u_mid_station
export TOP_HALF_MODULES = u_west_half_station u_east_half_station
export TOP_LINK_MODULES = u_west_station
export TOP_LINK_OFFSET  = -45.0
export TOP_MID_WINDOW   = 60.0

# The slices route on M1 to M6, the top on M1 to M7. Clock nets stay on M5
# to M7, so that the trunk's horizontal runs all lie on M6 with their wide
# rule. On M4 to M7, one global route put the west arm's runs elsewhere and
# made its slice pins 93 to 180 ps later than the groups balanced to them.
export TOP_MIN_ROUTING_LAYER = M2
export TOP_MAX_ROUTING_LAYER = M7
export TOP_MIN_CLOCK_LAYER   = M5

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Insertion delay of the slice at its flops, from the slice's own clock
# reports after extraction. Each slice pin is clocked that much ahead of the
# top's registers.
SLICE_CLOCK_SLOW ?= $(MRS_ROOT)/build/mrs_slice/final_clock_slow.rpt
SLICE_CLOCK_FAST ?= $(MRS_ROOT)/build/mrs_slice/final_clock_fast.rpt
export SLICE_CLOCK_SLOW SLICE_CLOCK_FAST

# Trunk buffers, their longest spacing in um, and the delay stages that
# hold the top's registers back by the slice's insertion delay. Their slow
# to fast delay ratios are 1.70, 1.60 and 1.86.
export TOP_TRUNK_CELL    = BUFx24_ASAP7_75t_L
export TOP_TRUNK_SEGMENT = 130.0
export TOP_DELAY_CELLS   = BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R

# Hold repair aims above the limit by the margin that extraction took at
# the slice and by the slice's figure for flat timing.
export TOP_HOLD_MARGIN_PS = 14

# Lag of the slices' flops behind the top's at SS (balance.tcl)
export TOP_SLICE_LAG_PS = 10

# Slew repair on routed parasitics aims this far under the limit, in percent
export TOP_SLEW_MARGIN_PCT = 20

# Loads still over this margin once the repair's nets are routed get a
# buffer in the slew stage, in percent
export TOP_ROUTED_SLEW_MARGIN_PCT = 10
