# ORFS invocation

FLOW_HOME ?= /opt/orfs/flow
ORFS_CORES := 8

# Keep DFFHQx4 out of synthesis, because it has no scan twin. The platform's config.mk
# overwrites DONT_USE_CELLS, so the list goes on make's command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Run an ORFS target for one level: $(call orfs,LEVEL,TARGETS)
# ORFS runs serially: under a parallel make it looks for 2_1_floorplan.sdc before the step that writes it
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(ORFS_CORES) \
	DONT_USE_CELLS='$(ORFS_DONT_USE)' \
	$(2)
