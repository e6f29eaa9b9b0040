ACL_LOOKUP_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ACL_LOOKUP_ROOT := $(abspath $(ACL_LOOKUP_DIR)/../..)
ACL_LOOKUP_WORK := $(ACL_LOOKUP_ROOT)/build/flow/acl_lookup
ACL_LOOKUP_RESULTS := $(ACL_LOOKUP_WORK)/results/asap7/acl_lookup/base

FLOW_HOME   ?= /opt/orfs/flow
# Pinned, so that runs repeat exactly: the run of record built both levels at 12. OpenMP
# loops that set no thread count of their own take theirs from OMP_NUM_THREADS.
FLOW_THREADS ?= 12
export OMP_NUM_THREADS = $(FLOW_THREADS)

# The platform sets DONT_USE_CELLS itself, so ours must come from the command line. DFFHQx4 is
# the only flop with a true Q and has no scan twin; SDF and ICG cells stay usable.
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*

ACL_LOOKUP_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ACL_LOOKUP_DIR)/config.mk \
	WORK_HOME=$(ACL_LOOKUP_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: acl_lookup-synth acl_lookup-floorplan acl_lookup-gp acl_lookup-place acl_lookup-image \
	acl_lookup-route-image acl_lookup-extract acl_lookup-eco acl_lookup-extract-eco acl_lookup-eco2 acl_lookup-layout acl_lookup-abstract acl_lookup-orfs acl_lookup-clean

acl_lookup-synth:
	$(ACL_LOOKUP_ORFS) synth

acl_lookup-floorplan:
	$(ACL_LOOKUP_ORFS) floorplan

# Stops after global placement with placed pins, for CI and 'signoff run --early'.
acl_lookup-gp:
	$(ACL_LOOKUP_ORFS) 3_3_place_gp

acl_lookup-place:
	$(ACL_LOOKUP_ORFS) place

ACL_LOOKUP_ASAP7 := $(FLOW_HOME)/platforms/asap7
ACL_LOOKUP_IMAGE_LEFS := $(ACL_LOOKUP_ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ACL_LOOKUP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ACL_LOOKUP_ASAP7)/lef/fakeram7_64x256.lef

acl_lookup-image:
	IMAGE_ODB=$(ACL_LOOKUP_RESULTS)/3_place.odb IMAGE_DEF=$(ACL_LOOKUP_RESULTS)/3_place.def \
		openroad -no_init -exit $(ACL_LOOKUP_ROOT)/flow/common/write_def.tcl
	mkdir -p $(ACL_LOOKUP_ROOT)/runs/images
	IMAGE_DEF=$(ACL_LOOKUP_RESULTS)/3_place.def IMAGE_LEFS='$(ACL_LOOKUP_IMAGE_LEFS)' \
		IMAGE_FILE=$(ACL_LOOKUP_ROOT)/runs/images/acl_lookup_place.png \
		klayout -zz -r $(ACL_LOOKUP_ROOT)/flow/common/place_image.py

acl_lookup-route-image:
	mkdir -p $(ACL_LOOKUP_ROOT)/runs/images
	IMAGE_GDS=$(ACL_LOOKUP_FINAL)/6_final.gds IMAGE_FILE=$(ACL_LOOKUP_ROOT)/runs/images/acl_lookup_route.png \
		klayout -zz -r $(ACL_LOOKUP_ROOT)/flow/common/route_image.py

# ECO
# A scripted stage on the routed database (flow/common/eco.tcl), the last stages of the layout,
# in two rounds: each reads a variant's final database and the parasitics that sign-off
# extracts from it (sign-off's parasitics check alone, in a folder of its own), repairs what is
# left (slews on detoured nets, then setup and hold; run p10) and writes the next variant:
# base -> eco -> eco2. Where nothing misses, a round changes no cell and keeps the routing. The
# second round mends what the first round's routing leaves: in run p12 the first round's router
# stopped on DRT-1231 at a pin of an untouched net, routed every signal net again, and left two
# slews at 412 ps and a hold miss of 0.7 ps that no round followed up. The abstract, sign-off
# and the hand-off read the eco2 variant.
ACL_LOOKUP_VARIANTS := $(ACL_LOOKUP_WORK)/results/asap7/acl_lookup
ACL_LOOKUP_FINAL := $(ACL_LOOKUP_VARIANTS)/eco2
ACL_LOOKUP_ECO_MARGINS ?= ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=5

# $(1): the variant read.
define acl_lookup_extract
	test -s $(ACL_LOOKUP_VARIANTS)/$(1)/6_final.odb
	cd $(ACL_LOOKUP_ROOT) && signoff run signoff/acl_lookup.toml -D variant=$(1) --only parasitics \
		-j $(FLOW_THREADS) --out $(ACL_LOOKUP_ROOT)/build/signoff/acl_lookup_$(1)
endef

# $(1): the variant read, $(2): the variant written.
define acl_lookup_eco
	test -s $(ACL_LOOKUP_ROOT)/build/signoff/acl_lookup_$(1)/parasitics/SS.spef
	test -s $(ACL_LOOKUP_ROOT)/build/signoff/acl_lookup_$(1)/parasitics/FF.spef
	rm -rf $(ACL_LOOKUP_VARIANTS)/$(2)
	mkdir -p $(ACL_LOOKUP_VARIANTS)/$(2)
	cp $(ACL_LOOKUP_VARIANTS)/$(1)/6_final.odb $(ACL_LOOKUP_VARIANTS)/$(2)/6_0_eco.odb
	cp $(ACL_LOOKUP_VARIANTS)/$(1)/6_final.sdc $(ACL_LOOKUP_VARIANTS)/$(2)/6_0_eco.sdc
	$(ACL_LOOKUP_ORFS) FLOW_VARIANT=$(2) $(ACL_LOOKUP_ECO_MARGINS) \
		ECO_SPEF_SLOW=$(ACL_LOOKUP_ROOT)/build/signoff/acl_lookup_$(1)/parasitics/SS.spef \
		ECO_SPEF_FAST=$(ACL_LOOKUP_ROOT)/build/signoff/acl_lookup_$(1)/parasitics/FF.spef run \
		RUN_SCRIPT=$(ACL_LOOKUP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ACL_LOOKUP_VARIANTS)/$(2)/6_1_fill.odb
	cp $(ACL_LOOKUP_VARIANTS)/$(2)/6_1_fill.sdc $(ACL_LOOKUP_VARIANTS)/$(2)/6_final.sdc
	$(ACL_LOOKUP_ORFS) FLOW_VARIANT=$(2) do-6_report do-gds
	$(foreach file,6_final.odb 6_final.sdc 6_final.v 6_final.spef 6_final.gds,test -s $(ACL_LOOKUP_VARIANTS)/$(2)/$(file) &&) true
endef

acl_lookup-extract:
	$(call acl_lookup_extract,base)

acl_lookup-eco:
	$(call acl_lookup_eco,base,eco)

acl_lookup-extract-eco:
	$(call acl_lookup_extract,eco)

acl_lookup-eco2:
	$(call acl_lookup_eco,eco,eco2)

# The whole layout: the flow to its final database, then the two ECO rounds.
acl_lookup-layout:
	$(ACL_LOOKUP_ORFS) finish
	$(MAKE) -f $(ACL_LOOKUP_DIR)/flow.mk acl_lookup-extract
	$(MAKE) -f $(ACL_LOOKUP_DIR)/flow.mk acl_lookup-eco
	$(MAKE) -f $(ACL_LOOKUP_DIR)/flow.mk acl_lookup-extract-eco
	$(MAKE) -f $(ACL_LOOKUP_DIR)/flow.mk acl_lookup-eco2

# ABSTRACT
# LEF and one Liberty view per corner, from the final database (after the ECO rounds) and its
# extracted parasitics, and the clock insertion behind the clk pin at SS and FF (the mean
# arrival at the rank 5 and rank 9 registers), from which the top derives its branch targets.
ACL_LOOKUP_ABSTRACT := $(ACL_LOOKUP_WORK)/abstract
ACL_LOOKUP_INSERTION := $(ACL_LOOKUP_ABSTRACT)/acl_lookup_insertion.tsv

# ORFS's run target pipes the log through tee and loses the exit status, so stale views are
# removed first and each view is tested afterwards.
acl_lookup-abstract:
	rm -f $(ACL_LOOKUP_ABSTRACT)/acl_lookup.lef $(ACL_LOOKUP_ABSTRACT)/acl_lookup_*.lib
	$(foreach corner,slow:slow fast:fast typical:typ,$(ACL_LOOKUP_ORFS) run \
		RUN_SCRIPT=$(ACL_LOOKUP_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(word 1,$(subst :, ,$(corner))) \
		ABSTRACT_CORNER=$(word 1,$(subst :, ,$(corner))) ABSTRACT_SUFFIX=$(word 2,$(subst :, ,$(corner))) \
		ABSTRACT_ODB=$(ACL_LOOKUP_FINAL)/6_final.odb ABSTRACT_SPEF=$(ACL_LOOKUP_FINAL)/6_final.spef \
		ABSTRACT_SDC=$(ACL_LOOKUP_DIR)/abstract.sdc ABSTRACT_DIR=$(ACL_LOOKUP_ABSTRACT) &&) true
	test -s $(ACL_LOOKUP_ABSTRACT)/acl_lookup.lef
	$(foreach suffix,slow fast typ,test -s $(ACL_LOOKUP_ABSTRACT)/acl_lookup_$(suffix).lib &&) true
	printf 'corner\trank5_ps\trank9_ps\n' > $(ACL_LOOKUP_INSERTION)
	$(foreach corner,SS FF,PLATFORM_DIR=$(ACL_LOOKUP_ASAP7) INSERTION_CORNER=$(corner) \
		PARTITION_DB=$(ACL_LOOKUP_FINAL)/6_final.odb PARTITION_SDC=$(ACL_LOOKUP_DIR)/abstract.sdc \
		PARTITION_SPEF=$(ACL_LOOKUP_FINAL)/6_final.spef INSERTION_FILE=$(ACL_LOOKUP_INSERTION) \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(ACL_LOOKUP_DIR)/insertion.tcl \
		> $(ACL_LOOKUP_ABSTRACT)/insertion_$(corner).log &&) true
	test $$(grep -c -E '^(SS|FF)\s' $(ACL_LOOKUP_INSERTION)) -eq 2

# Any ORFS target or step, e.g. ORFS_TARGETS='clean_floorplan clean_place place'.
acl_lookup-orfs:
	$(ACL_LOOKUP_ORFS) $(ORFS_TARGETS)

acl_lookup-clean:
	rm -rf $(ACL_LOOKUP_WORK)
