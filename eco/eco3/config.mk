# the doubly patched copy's sources, with the release 1.0 flow settings
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/eco/eco3/design.json))
