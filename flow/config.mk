# Flow settings of the fragment merging unit

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)

# Design and platform
export DESIGN_NAME = fmu
export DESIGN_NICKNAME = fmu
export PLATFORM = asap7
# The seven-layer set-up is derived at build time; the flow stops where it is missing
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7_7m
# Speed grade: the 880 MHz grade by default. GRADE=fast takes the 1.0 GHz grade's constraints
# (constraints/fast) and builds into a folder of its own. Each grade is a sign-off level of its own
# (signoff/LEVEL.toml) with the core clock's period in ns
export GRADE ?=
ifeq ($(GRADE),fast)
CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints/fast
export WORK_HOME ?= $(PROJECT_DIR)/build/fast
LEVEL = fmu_fast
CLOCK_PERIOD_NS = 1.000
else ifeq ($(GRADE),)
CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
LEVEL = fmu
CLOCK_PERIOD_NS = 1.136
else
$(error GRADE is empty for the 880 MHz grade or fast for the 1.0 GHz grade, not $(GRADE))
endif
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
export FLOW_VARIANT ?= base
export NUM_CORES ?= 8
export SDC_FILE ?= $(CONSTRAINTS_DIR)/fmu_flow.sdc
export SDC_HELPER_DIR = /opt/signoff

# Libraries: setup at SS, hold at FF, every Vt. LVT first makes it the platform's primary Vt, which
# gives its default tie, fill, tap and buffer cells; the scan flops and the clock tree's buffers are
# named in their stages below
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
VT_TAGS = L R SL
LIB_FAMILIES = AO INVBUF OA SIMPLE SEQ
lib_files = $(foreach vt,$(VT_TAGS),$(foreach family,$(LIB_FAMILIES),\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)VT_$(1)_nldm_2*.lib*)))))
SS_LIB_FILES = $(call lib_files,SS)
FF_LIB_FILES = $(call lib_files,FF)
TT_LIB_FILES = $(call lib_files,TT)
export SLOW_LIB_FILES = $(SS_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(FF_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Cells: DFFHQx4 and the other flops and latches without a scan twin stay out, as do the
# platform's narrow cells and every clock gate but the one that the RTL and synthesis use
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
NO_SCAN_TWIN_CELLS = DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
export FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN_CELLS) ICG*
SYNTH_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN_CELLS) SDF* DFF*_R DFF*_SL \
	$(filter-out $(CLOCK_GATE_CELL),$(foreach vt,$(VT_TAGS),ICGx1_ASAP7_75t_$(vt))) ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Synthesis
export SYNTH_KEEP_CELLS = u_clock_div/u_gate/u_icg
# Clock gates for every set of eight bits or more that shares an enable, sixteen at most behind a gate
export SYNTH_CLOCK_GATE_MIN_BITS = 8
export SYNTH_CLOCK_GATE_MAX_BITS = 16
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v

# Floorplan: core at 52% with scan flops, taps and macros; die 1.3 times as wide as tall
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 52
export DIE_ASPECT_RATIO = 1.3
export DIE_MARGIN = 2.16
# The smallest outline of version 1.3's aspect (1.300) at which the floorplan check, spares included,
# reads at most 52.0%: 470 rows of 3079 sites, a core of 166.266 x 126.9 um and a die of
# 170.586 x 131.22 um. Version 2.2's netlist reads 52.10% on the outline of version 2.0 (469 rows of
# 3072 sites), one row and seven sites less
export FLOORPLAN_CORE_ROWS = 470
export FLOORPLAN_CORE_SITES = 3079

# Scan: plain flops become scan flops after the floorplan, stitched by location after global placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_FLOP_PREFIXES = DFFHQN SDFH
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L A Y

# Bump field: VDD and VSS pads each every 50 um, the VSS field moved by half a pitch in x and y.
# The block's phase on it is fixed here, before the macros and the grid: a pad column at the die's
# centre in x, and the die's centre midway between two pad rows in y
export BUMP_PITCH = 50.0
export BUMP_PAD_SIZE = 16.0
export BUMP_VDD_ORIGIN = 10.293 3.11

# Macros: scoreboard banks west of centre, pending-buffer macros east of them, flush with north and
# south, each in a gap between two pad columns, so the channels are half a bump pitch less a macro
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export SCOREBOARD_MACRO = fakeregfile_128x64
export PENDING_MACRO = fakeregfile_64x64
export MACRO_PIN_LAYER = M4
export MACRO_PIN_ACCESS_LAYER = M5
export MACRO_PIN_TRACK_GAP = 0.018
export MACRO_PIN_WIDTH = 0.024
export MACRO_CHANNEL = 16.64
export MACRO_ZONE_GAP = 16.64
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# Taps
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# Power grid: M1 followpins, M6 straps over rails of their own net, M7 straps in bands under the
# pad columns, dense in the pad's net, and M6 straps over the macros' M4 supply stripes lengthened
# into the bands beside them. The M6 pitch is twice an odd number of rows, so that VSS straps land
# on VSS rails
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PDN_M6_STRAP_WIDTH = 0.16
export PDN_M6_STRAP_PITCH = 3.78
export PDN_M7_STRAP_WIDTH = 0.544
export PDN_M7_BAND_STRAPS = 6
export PDN_M7_THIN_STRAP_WIDTH = 0.288
export PDN_M7_BAND_MARGIN = 0.3
export PDN_M7_GAP_OFFSET = 1.6
# The grid script stops above these shares. M7 takes the specification's 25% itself, since the
# seven bands and six gap pairs need 24.6% of the narrower core; make straps measures the result
export PDN_M6_TRACK_SHARE = 0.245
export PDN_M7_TRACK_SHARE = 0.25
export PDN_MACRO_M6_STRAP_WIDTH = 0.288
export PDN_MACRO_M6_STRAP_PITCH = 1.536
export PDN_MACRO_STRAP_REACH = 8.7
export MACRO_EDGE_STACK_KEEPOUT = 1.0
# Cuts across each stack from a rail to an M7 strap
export PDN_RAIL_STACK_CUTS = 2
export PDN_V1_END_CAP = 0.010
export PDN_V5_END_ENCLOSURE = 0.011

# Rail stacks under the M6 straps, macro stacks clear of the macro edges, via pads to the deck's
# width and end-cap rules, then pins: intake west, dispatch east, the rest on the south edge
# between the macro zones
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export PIN_LAYERS_EAST_WEST = M4 M6
export PIN_LAYERS_SOUTH = M5 M7
export WEST_PIN_PREFIXES = rast_
export EAST_PIN_PREFIXES = disp_
export SOUTH_PIN_PREFIXES = axi_ clk rst_n scan_

# Placement: the slot table's selects crowd the centre of the pending zone, so cells are spread
# below the stock density and swell in crowded places until routes need 80% of the tracks at most
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PLACE_DENSITY = 0.55
# The channels of the macro rows, which the grid feeds from one net's pad column only, are held
# to 30% of cell density in global placement (place_sparse.tcl, lifted after it)
export PLACE_SPARSE_DENSITY = 30
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Spare cells: one cluster at the centre of every 25 um square of logic rows, added after global
# placement and ahead of the scan stitch, which leaves the flops out by name. The AO22 serves as
# the multiplexer that the library lacks
export SPARE_PITCH = 25
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R \
	AO21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R

# Clock tree: one tree from clk with SLVT buffers, estimated and routed on the upper layers
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CLOCK_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_NDR = half
export CTS_MAX_SKEW = 40

# Repair behind the tree, with the constraints read again (times in ps)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_CONSTRAINTS = $(CONSTRAINTS_DIR)/fmu_flow.sdc
export SHIFT_CONSTRAINTS = $(CONSTRAINTS_DIR)/fmu_shift.sdc
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Hold ECO on the routed database, judged in each mode of sign-off at both corners
export ECO_MODES = func $(CONSTRAINTS_DIR)/fmu_func.sdc shift $(SHIFT_CONSTRAINTS)
export ECO_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
export ECO_MAX_CELLS_PER_PIN = 6
# The ECO pads every pin under 12 ps of hold while setup keeps 9 ps, both in the flow's timer
export ECO_HOLD_MARGIN = 12
export ECO_SETUP_MARGIN = 9

# Global route: adjustments by layer, judged with no overflow. M6 and M7 keep no reserve, because
# their straps already take the tracks that they cover. M5 keeps 10%, since at 52% one vertical
# gcell edge of the pending zone's central band came out one track over with 15%
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.2 M3 0.15 M4 0.15 M5 0.1 M6 0 M7 0
GRT_MAX_OVERFLOW ?= 0

# Repair of the 1.0 GHz grade: setup repair at high effort and a wider setup margin; the swap of
# threshold voltages is part of every setup repair. Run B of its trial also priced cell area low
# against period (-area_per_period 10), which version 3.0 drops for power. FAST_REPAIR=0 keeps the
# repair of the 880 MHz grade (run A)
ifeq ($(GRADE),fast)
export FAST_REPAIR ?= 1
ifeq ($(FAST_REPAIR),1)
export REPAIR_OPT_CONFIG = -effort high
export SETUP_SLACK_MARGIN = 10
endif

# Outline of the 1.0 GHz grade by the rule of version 2.0: the smallest outline of aspect 1.300 at
# which the floorplan check reads at most 52.0% with the spare cells. With the repair settings
# below its netlist reads 52.01% on the 880 MHz grade's outline (470 rows of 3,079 sites) and
# 51.66% on the next of version 2.0's steps (471 rows of 3,085 sites), below the check's 51.8%.
# One site more, 470 rows of 3,080 sites (aspect 1.3004), reads 51.99%: a core of 166.32 x
# 126.9 um and a die of 170.64 x 131.22 um
export FLOORPLAN_CORE_ROWS = 470
export FLOORPLAN_CORE_SITES = 3080
# The bump phase stays at the die's centre: a pad column at x = 85.32 um, and the centre midway
# between a VDD and a VSS pad row at y = 65.61 um
export BUMP_VDD_ORIGIN = 10.32 3.11

# The slot table's sixteen clock gates take the SLVT gate of the same footprint (flow/gate_vt.tcl).
# Run r35 found the S3 misses at their enables, whose clock arrives about 110 ps before the
# flip-flops': a tree on trial C's placement put their clock pins about 30 ps later, and their
# setup is about 20 ps shorter
export CLOCK_GATE_FAST_PATTERN = u_pipe.u_slot_table.g_flags*u_gate/u_icg
export CLOCK_GATE_FAST_MASTER = ICGx1_ASAP7_75t_SL

# Power of the 1.0 GHz grade. With the trial's repair (area priced low against period) the layout
# drew 50.90 mW against the goal of 50.5 mW, 0.57 mW of it more logic power a cycle than the
# 880 MHz grade. Setup repair at high effort with area at its stock price drew 50.60 mW, and a tree
# of BUFx4 and BUFx8 alone, without the BUFx12f whose internal power was 2.6 mW, 50.20 mW
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
endif
