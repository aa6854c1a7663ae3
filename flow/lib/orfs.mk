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

# Run an ECO session again while its route stops on a new pin without access: $(call eco_attempts,COMMAND,LOG,LIST,NAME)
# COMMAND names a variable that holds the session's command. The router, keeping the old wires, can stop with DRT-1231 on
# a pin of a net that the ECO did not touch. Each such pin goes on the list, whose nets lose their wires as well, and
# the session runs again, at most four times.
ECO_ATTEMPTS := 4
eco_attempts = for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  if $($(1)); then break; fi; \
	  pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(2) | tr -d '\\' | head -1); \
	  if [ -z "$$pin" ] || grep -qxF "$$pin" $(3) 2>/dev/null; then \
	    echo "$(4): attempt $$attempt failed, not on a new pin without access"; exit 1; \
	  fi; \
	  echo "$(4): attempt $$attempt stopped at $$pin, which is routed again in the next attempt"; \
	  echo "$$pin" >> $(3); \
	done
