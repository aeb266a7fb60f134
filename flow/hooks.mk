FLOOR_HOOKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/hooks

# outline, from flow/hooks/outline.tcl on the synthesized netlist
export DIE_AREA = 0 0 158.112 235.440
export CORE_AREA = 2.16 2.16 155.952 233.280
export PRE_FLOORPLAN_TCL = $(FLOOR_HOOKS)/outline.tcl

# scan flops in place of plain flops
export POST_FLOORPLAN_TCL = $(FLOOR_HOOKS)/scan_swap.tcl

# pins, as placed in release 1.0
export IO_CONSTRAINTS = $(FLOOR_HOOKS)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# macros, halos, taps and channels
export MACRO_PLACEMENT_TCL = $(FLOOR_HOOKS)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(FLOOR_HOOKS)/taps.tcl

# power grid
export PDN_TCL = $(FLOOR_HOOKS)/pdn.tcl

# output port buffers at their pins, fixed before any logic is placed; the flow buffers the
# inputs (BUFFER_PORTS_ARGS in config.mk)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOOR_HOOKS)/port_buffers.tcl

# the north band is closed to global placement only; the chains are stitched once the cells have
# locations, and the spare cells placed among them
export PRE_GLOBAL_PLACE_TCL = $(FLOOR_HOOKS)/bands.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOOR_HOOKS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOOR_HOOKS)/release_bands.tcl

# cells added by placement repair join the supplies
export POST_DETAIL_PLACE_TCL = $(FLOOR_HOOKS)/supplies.tcl
