PROJECT_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(PROJECT_FLOW)))

export DESIGN_NAME = lamu_isp
export DESIGN_NICKNAME = lamu_isp
export PLATFORM = asap7

export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/lamu_isp_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# signals stay on M2 to M7, so M8 and M9 carry only the power mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# synthesis
include $(PROJECT_FLOW)/synth.mk

# corners
# Repair and reports time setup at SS and hold at SS and FF. The SRAMs have only the typical view, in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# stages
include $(PROJECT_FLOW)/floorplan.mk
include $(PROJECT_FLOW)/place.mk
include $(PROJECT_FLOW)/cts.mk
include $(PROJECT_FLOW)/route.mk
include $(PROJECT_FLOW)/eco.mk
include $(PROJECT_FLOW)/final.mk
