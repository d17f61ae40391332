# floorplan
export KEEPOUT_SIZE = 28 22
export CORE_MARGIN_X = 4.32
export CORE_MARGIN_Y = 2.16
export TARGET_UTILIZATION = 52
-include $(WORK_HOME)/outline.mk
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW)/pins.tcl
export PIN_ORDER_FILE = $(PROJECT_FLOW)/pin_order.cfg

# macros and rows
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/macros.tcl
export MACRO_CHANNEL = 18.2
export MACRO_GAP = 0.024
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export ROW_MIN_WIDTH = 14
export TAPCELL_TCL = $(PROJECT_FLOW)/tapcell.tcl

# power grid
export PDN_TCL = $(PROJECT_FLOW)/pdn.tcl
