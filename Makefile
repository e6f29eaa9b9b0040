FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_JOBS ?= 12
PARTITION_RESULTS := build/flow/acl_lookup/results/asap7/acl_lookup/base
TOP_RESULTS := build/flow/daman_acl/results/asap7/daman_acl/base
CI_ABSTRACT := build/flow/daman_acl/abstract/results/asap7/acl_lookup/base

include flow/acl_lookup/flow.mk
include flow/daman_acl/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include eco/eco.mk

.PHONY: test test-function test-early test-floorplan test-record-copy signoff signoff-acl_lookup signoff-daman_acl

# CI
test: test-function test-early test-floorplan eco-ecn-function test-record-copy

# The top's faults are the bench's bad cases (signoff/daman_acl.toml); they need only the sources.
test-function:
	signoff run signoff/acl_lookup.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/acl_lookup.function
	signoff run signoff/daman_acl.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out build/ci/daman_acl.function

# The top's synthesis takes the partition's ports and arcs from an abstract of the legalized
# placement, the first stage that writes its own SDC.
test-early: acl_lookup-place
	$(MAKE) daman_acl-synth DAMAN_ACL_PARTITION_STAGE=3_place PARTITION_ABSTRACT=$(CURDIR)/$(CI_ABSTRACT)
	signoff run signoff/acl_lookup.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS)
	signoff run signoff/daman_acl.toml --early $(TOP_RESULTS)/1_2_yosys.v -D abstract=$(CI_ABSTRACT) -j $(SIGNOFF_JOBS)

test-floorplan: acl_lookup-gp
	mkdir -p build/ci
	LEVEL=acl_lookup ODB=$(PARTITION_RESULTS)/3_3_place_gp.odb CONFIG=flow/acl_lookup/config.mk \
		openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl
	ODB=$(PARTITION_RESULTS)/3_3_place_gp.odb BAD_ODB=build/ci/bad_floorplan.odb \
		openroad -exit -no_splash -threads 1 tests/cases/flip_way_macro.tcl
	! LEVEL=acl_lookup ODB=build/ci/bad_floorplan.odb CONFIG=flow/acl_lookup/config.mk \
		openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl > build/ci/bad_floorplan.log
	grep -q "FAIL macros/orientation" build/ci/bad_floorplan.log
	ODB=$(PARTITION_RESULTS)/3_3_place_gp.odb BAD_ODB=build/ci/loose_spare.odb \
		openroad -exit -no_splash -threads 1 tests/cases/loose_spare.tcl
	! LEVEL=acl_lookup ODB=build/ci/loose_spare.odb CONFIG=flow/acl_lookup/config.mk \
		openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl > build/ci/loose_spare.log
	grep -q "FAIL spares/fixed" build/ci/loose_spare.log
	! USED_SPARES_acl_lookup=spare_99_bogus LEVEL=acl_lookup ODB=$(PARTITION_RESULTS)/3_3_place_gp.odb \
		CONFIG=flow/acl_lookup/config.mk openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl \
		> build/ci/used_spare_missing.log
	grep -q "FAIL spares/fixed: .*listed as used but not spares here: spare_99_bogus" build/ci/used_spare_missing.log
	ODB=$(PARTITION_RESULTS)/3_3_place_gp.odb \
		openroad -exit -no_splash -threads 1 tests/cases/ladder_trim.tcl > build/ci/ladder_trim.log
	grep -q "PASS ladder guard stopped on the untrimmed ladders" build/ci/ladder_trim.log
	grep -q "PASS ladder trim" build/ci/ladder_trim.log

# The copy of the ECO's record rows into runs/signoff.csv (eco/eco.mk), on copies: it takes the
# rows of the name given, keeps every other row, and fails on a record without that name.
test-record-copy:
	rm -rf build/ci/record_copy
	mkdir -p build/ci/record_copy
	cp runs/signoff.csv build/ci/record_copy/target.csv
	{ echo name,figure,value; echo daman_acl_ecn,cells_added,0; grep '^daman_acl,' runs/signoff.csv; } \
		> build/ci/record_copy/source.csv
	python3 scripts/copy_record.py daman_acl_ecn build/ci/record_copy/source.csv build/ci/record_copy/target.csv
	grep -qx 'daman_acl_ecn,cells_added,0' build/ci/record_copy/target.csv
	test "$$(grep -v '^daman_acl_ecn,' build/ci/record_copy/target.csv)" = "$$(grep -v '^daman_acl_ecn,' runs/signoff.csv)"
	! python3 scripts/copy_record.py daman_acl_ecn runs/signoff.csv build/ci/record_copy/target.csv \
		> build/ci/record_copy/no_rows.log 2>&1
	grep -q "FAIL copy_record: runs/signoff.csv has no row of daman_acl_ecn" build/ci/record_copy/no_rows.log

# SIGN-OFF
# Every level from a clean checkout to GDS, the partition first: each level's flow to its final
# database, sign-off's extraction of it and the ECO rounds on it (two at the partition, three at
# the top), then the sign-off command at each level on its last variant and the own checks, and
# last the ECN ECO on the top (eco/eco.mk: its layout, sign-off and own checks). This takes
# hours and runs outside CI. A level that fails sign-off does not stop the other level's run,
# the own checks or the ECO; the target fails at the end if any of them did (make -k).
# SIGNOFF_RECORD=--record makes the three sign-off runs write their figures to runs/signoff.csv
# (the run of record).
SIGNOFF_RECORD ?=
signoff:
	FLOW_THREADS=$(FLOW_THREADS) scripts/manifest.sh build/manifest.txt
	$(MAKE) acl_lookup-layout
	$(MAKE) acl_lookup-abstract
	$(MAKE) daman_acl-layout
	$(MAKE) -k signoff-acl_lookup signoff-daman_acl checks signoff-ecn

# The sign-off command stands on lines of its own, so that 'make -n signoff' only prints it.
signoff-acl_lookup:
	signoff run signoff/acl_lookup.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-daman_acl:
	signoff run signoff/daman_acl.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
