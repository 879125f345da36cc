# Design and build settings for make

TOP := oduxc
CLIENT_COUNT ?= 48
THREADS := 4

PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
MACROS := fakeregfile_128x64 fakeregfile_64x64
MODELS := $(MACROS:%=rtl/%.sv)
RTL := $(filter-out $(MODELS),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/oduxc_func.sdc
SDC_SHIFT := constraints/oduxc_shift.sdc
SDC_ALL := $(wildcard constraints/*.sdc)
