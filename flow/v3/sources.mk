# Each unit in rtl_v3/ takes the place of its namesake in a list of rtl/ files,
# and the package is the one that flow/v3.mk generates at M = 3. A unit without
# a namesake joins every list, because synthesis elaborates only what the
# level's top instantiates.
V3_UNITS := $(filter-out %/svr_pkg.sv,$(wildcard $(V3_ROOT)/rtl_v3/*.sv))
V3_NEW_UNITS := $(foreach unit,$(V3_UNITS),$(if $(wildcard $(V3_ROOT)/rtl/$(notdir $(unit))),,$(unit)))
v3_sources = $(V3_BUILD)/rtl/svr_pkg.sv \
  $(foreach file,$(filter-out %/svr_pkg.sv,$(1)),$(or $(filter %/$(notdir $(file)),$(V3_UNITS)),$(file))) \
  $(V3_NEW_UNITS)
