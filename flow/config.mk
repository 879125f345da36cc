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

# Speed grade
# base is the 1.0 GHz build and fast the 1.1 GHz one (make GRADE=fast). Each
# has its own build and hand-off folders, sign-off configuration and views.
# The constraints read CORE_PERIOD in ps and default to 1000.
GRADE ?= base
ifeq ($(GRADE),base)
BUILD := build
GRADE_NAME := $(TOP)
VIEWS_DIR := views
unexport CORE_PERIOD
else ifeq ($(GRADE),fast)
BUILD := build/fast
GRADE_NAME := $(TOP)_fast
VIEWS_DIR := views/fast
CORE_PERIOD := 909.091
export CORE_PERIOD
else
$(error GRADE is base or fast, not $(GRADE))
endif
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
