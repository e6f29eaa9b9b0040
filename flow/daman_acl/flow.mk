DAMAN_ACL_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DAMAN_ACL_ROOT    := $(abspath $(DAMAN_ACL_DIR)/../..)
DAMAN_ACL_WORK    := $(DAMAN_ACL_ROOT)/build/flow/daman_acl
DAMAN_ACL_RESULTS := $(DAMAN_ACL_WORK)/results/asap7/daman_acl/base

FLOW_HOME    ?= /opt/orfs/flow
# Pinned, so that runs repeat exactly: the run of record built both levels at 12. OpenMP
# loops that set no thread count of their own take theirs from OMP_NUM_THREADS.
FLOW_THREADS ?= 12
export OMP_NUM_THREADS = $(FLOW_THREADS)

# The platform sets DONT_USE_CELLS itself, so ours must come from the command line. DFFHQx4 is
# the only flop with a true Q and has no scan twin; SDF and ICG cells stay usable.
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*

DAMAN_ACL_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DAMAN_ACL_DIR)/config.mk \
	WORK_HOME=$(DAMAN_ACL_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: daman_acl-abstract daman_acl-synth daman_acl-floorplan daman_acl-place \
	daman_acl-cts daman_acl-grt daman_acl-finish daman_acl-orfs daman_acl-bumps daman_acl-image \
	daman_acl-route-image daman_acl-extract daman_acl-eco daman_acl-extract-eco daman_acl-eco2 \
	daman_acl-extract-eco2 daman_acl-eco3 daman_acl-layout daman_acl-clean

# PARTITION ABSTRACT
# Written from the partition's database into our own folder, one corner per session, because
# with several corners loaded every view gets the slow clock-to-output. The driving cells are
# left out of its SDC, which would otherwise add the clock port's buffer to every arc. The
# database is the one after the partition's clock tree: a placed one without the tree gives
# its unbuffered clock net (about 650 ps) as the clock tree path, which the top's ideal-clock
# timing then takes off every clock-to-output arc.
DAMAN_ACL_PARTITION_STAGE ?= 4_cts
DAMAN_ACL_PARTITION_DB    := $(DAMAN_ACL_ROOT)/build/flow/acl_lookup/results/asap7/acl_lookup/base
DAMAN_ACL_ABSTRACT        := $(DAMAN_ACL_WORK)/abstract/results/asap7/acl_lookup/base

DAMAN_ACL_ABSTRACT_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DAMAN_ACL_ROOT)/flow/acl_lookup/config.mk \
	WORK_HOME=$(DAMAN_ACL_WORK)/abstract \
	NUM_CORES=$(FLOW_THREADS) \
	ABSTRACT_SOURCE=$(DAMAN_ACL_PARTITION_STAGE)

$(DAMAN_ACL_PARTITION_DB)/$(DAMAN_ACL_PARTITION_STAGE).odb:
	$(MAKE) -f $(DAMAN_ACL_ROOT)/flow/acl_lookup/flow.mk acl_lookup-orfs ORFS_TARGETS=$@

$(DAMAN_ACL_ABSTRACT)/acl_lookup.lef: $(DAMAN_ACL_PARTITION_DB)/$(DAMAN_ACL_PARTITION_STAGE).odb
	rm -rf $(DAMAN_ACL_ABSTRACT)
	mkdir -p $(DAMAN_ACL_ABSTRACT)
	cp $< $(DAMAN_ACL_ABSTRACT)/
	grep -v '^set_driving_cell' $(<:.odb=.sdc) > $(DAMAN_ACL_ABSTRACT)/$(notdir $(<:.odb=.sdc))
	$(DAMAN_ACL_ABSTRACT_ORFS) CORNERS=slow do-generate_abstract
	$(DAMAN_ACL_ABSTRACT_ORFS) CORNERS=fast do-generate_abstract
	$(DAMAN_ACL_ABSTRACT_ORFS) CORNERS=typ 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
		do-generate_abstract

daman_acl-abstract: $(DAMAN_ACL_ABSTRACT)/acl_lookup.lef

# TOP
daman_acl-synth: daman_acl-abstract
	$(DAMAN_ACL_ORFS) synth

daman_acl-floorplan: daman_acl-abstract
	$(DAMAN_ACL_ORFS) floorplan

daman_acl-place: daman_acl-abstract
	$(DAMAN_ACL_ORFS) place

daman_acl-cts: daman_acl-abstract
	$(DAMAN_ACL_ORFS) cts

# Global route alone, where routing experiments are judged.
daman_acl-grt: daman_acl-abstract
	$(DAMAN_ACL_ORFS) grt

daman_acl-finish: daman_acl-abstract
	$(DAMAN_ACL_ORFS) finish

# ECO
# The same scripted stage as the partition's (flow/common/eco.tcl) on the routed top, in three
# rounds, its last layout stages. Each round reads a variant's final database and the
# parasitics that sign-off extracts from it (in a folder of its own), and writes the next
# variant: base -> eco -> eco2 -> eco3. A round mends what the routing of the round before
# leaves (run s02: one setup and one hold miss of under 1 ps after the first round's hold
# buffers were routed); a round with nothing to mend keeps the routing as it is. Sign-off and
# the hand-off read the eco3 variant. Runs t13 and t14 made eco2 and eco3 on s02's build.
# ECO_CROSSING_SKEW: a copy whose key or hit crossing reads over 20 ps at SS or FF on the
# layout has its branch or its top hit registers' clock moved (flow/daman_acl/crossing_balance.tcl).
# The round reads the partition as its view and insertion table; on run s08's final layout flat
# timing read each copy's rank 5 and rank 9 registers 12 to 16 ps later at SS than the round
# did, and 2 to 4 ps earlier at FF, so 20 ps leaves about 8 ps of the 44.4 ps limit (5% of the
# period) for the flat run's reading.
DAMAN_ACL_ECO_MARGINS ?= ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=5 ECO_CLOCK_SLEW=120 \
	ECO_PORT_SKEW=40 ECO_CROSSING_SKEW=20
DAMAN_ACL_VARIANTS := $(DAMAN_ACL_WORK)/results/asap7/daman_acl
DAMAN_ACL_FINAL    := $(DAMAN_ACL_VARIANTS)/eco3

# $(1): the variant read, $(2): the variant written.
define daman_acl_extract
	test -s $(DAMAN_ACL_VARIANTS)/$(1)/6_final.odb
	cd $(DAMAN_ACL_ROOT) && signoff run signoff/daman_acl.toml -D variant=$(1) --only parasitics \
		-j $(FLOW_THREADS) --out $(DAMAN_ACL_ROOT)/build/signoff/daman_acl_$(1)
endef

define daman_acl_eco
	test -s $(DAMAN_ACL_ROOT)/build/signoff/daman_acl_$(1)/parasitics/SS.spef
	test -s $(DAMAN_ACL_ROOT)/build/signoff/daman_acl_$(1)/parasitics/FF.spef
	rm -rf $(DAMAN_ACL_VARIANTS)/$(2)
	mkdir -p $(DAMAN_ACL_VARIANTS)/$(2)
	cp $(DAMAN_ACL_VARIANTS)/$(1)/6_final.odb $(DAMAN_ACL_VARIANTS)/$(2)/6_0_eco.odb
	cp $(DAMAN_ACL_VARIANTS)/$(1)/6_final.sdc $(DAMAN_ACL_VARIANTS)/$(2)/6_0_eco.sdc
	$(DAMAN_ACL_ORFS) FLOW_VARIANT=$(2) $(DAMAN_ACL_ECO_MARGINS) \
		ECO_SPEF_SLOW=$(DAMAN_ACL_ROOT)/build/signoff/daman_acl_$(1)/parasitics/SS.spef \
		ECO_SPEF_FAST=$(DAMAN_ACL_ROOT)/build/signoff/daman_acl_$(1)/parasitics/FF.spef run \
		RUN_SCRIPT=$(DAMAN_ACL_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(DAMAN_ACL_VARIANTS)/$(2)/6_1_fill.odb
	cp $(DAMAN_ACL_VARIANTS)/$(2)/6_1_fill.sdc $(DAMAN_ACL_VARIANTS)/$(2)/6_final.sdc
	$(DAMAN_ACL_ORFS) FLOW_VARIANT=$(2) do-6_report do-gds
	$(foreach file,6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.gds,test -s $(DAMAN_ACL_VARIANTS)/$(2)/$(file) &&) true
endef

daman_acl-extract:
	$(call daman_acl_extract,base)

daman_acl-eco:
	$(call daman_acl_eco,base,eco)

daman_acl-extract-eco:
	$(call daman_acl_extract,eco)

daman_acl-eco2:
	$(call daman_acl_eco,eco,eco2)

daman_acl-extract-eco2:
	$(call daman_acl_extract,eco2)

daman_acl-eco3:
	$(call daman_acl_eco,eco2,eco3)

# The whole layout: the flow to its final database, then the three ECO rounds.
daman_acl-layout: daman_acl-finish
	$(MAKE) -f $(DAMAN_ACL_DIR)/flow.mk daman_acl-extract
	$(MAKE) -f $(DAMAN_ACL_DIR)/flow.mk daman_acl-eco
	$(MAKE) -f $(DAMAN_ACL_DIR)/flow.mk daman_acl-extract-eco
	$(MAKE) -f $(DAMAN_ACL_DIR)/flow.mk daman_acl-eco2
	$(MAKE) -f $(DAMAN_ACL_DIR)/flow.mk daman_acl-extract-eco2
	$(MAKE) -f $(DAMAN_ACL_DIR)/flow.mk daman_acl-eco3

# Any ORFS target or step, e.g. ORFS_TARGETS='clean_cts cts'.
daman_acl-orfs:
	$(DAMAN_ACL_ORFS) $(ORFS_TARGETS)

# BUMP MAP
# The feed points follow the die, so they are written again whenever the partition's outline
# moves; sign-off reads the committed copy as its power sources.
daman_acl-bumps: daman_acl-floorplan
	cp $(DAMAN_ACL_RESULTS)/bumps.toml $(DAMAN_ACL_DIR)/bumps.toml

DAMAN_ACL_ASAP7 := $(FLOW_HOME)/platforms/asap7
DAMAN_ACL_IMAGE_LEFS := $(DAMAN_ACL_ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(DAMAN_ACL_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(DAMAN_ACL_ASAP7)/lef/fakeram7_2048x39.lef $(DAMAN_ACL_ABSTRACT)/acl_lookup.lef

daman_acl-image:
	IMAGE_ODB=$(DAMAN_ACL_RESULTS)/3_place.odb IMAGE_DEF=$(DAMAN_ACL_RESULTS)/3_place.def \
		openroad -no_init -exit $(DAMAN_ACL_ROOT)/flow/common/write_def.tcl
	mkdir -p $(DAMAN_ACL_ROOT)/runs/images
	IMAGE_DEF=$(DAMAN_ACL_RESULTS)/3_place.def IMAGE_LEFS='$(DAMAN_ACL_IMAGE_LEFS)' \
		IMAGE_FILE=$(DAMAN_ACL_ROOT)/runs/images/daman_acl_place.png \
		klayout -zz -r $(DAMAN_ACL_ROOT)/flow/common/place_image.py

# The routed top from its final DEF, after the last ECO round.
daman_acl-route-image:
	mkdir -p $(DAMAN_ACL_ROOT)/runs/images
	IMAGE_DEF=$(DAMAN_ACL_FINAL)/6_final.def IMAGE_LEFS='$(DAMAN_ACL_IMAGE_LEFS)' \
		IMAGE_FILE=$(DAMAN_ACL_ROOT)/runs/images/daman_acl_route.png \
		klayout -zz -r $(DAMAN_ACL_ROOT)/flow/common/place_image.py

daman_acl-clean:
	rm -rf $(DAMAN_ACL_WORK)/logs $(DAMAN_ACL_WORK)/objects $(DAMAN_ACL_WORK)/reports \
		$(DAMAN_ACL_WORK)/results
