# RTL of each level, from the sign-off designs' file lists under SOURCE_ROOT
# The partition's synthesis reads only the files of its own hierarchy, so that an edit to the
# top's RTL does not rebuild it. The top reads the partition's files too, because the front end
# elaborates a black box's body.
LIST_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
PORT_RTL := $(shell $(LIST_FILES) $(SOURCE_ROOT)/designs/ifp_port.json)
TOP_RTL := $(shell $(LIST_FILES) $(SOURCE_ROOT)/design.json)
ifeq ($(strip $(PORT_RTL)),)
$(error no RTL files listed in $(SOURCE_ROOT)/designs/ifp_port.json)
endif
ifeq ($(strip $(TOP_RTL)),)
$(error no RTL files listed in $(SOURCE_ROOT)/design.json)
endif
