# ============================================================================
# picture.mk: layout picture with the spare islands marked
# ============================================================================

SPARE_PICTURE   ?= runs/spares.png
SPARE_KLAYOUT   := timeout 600 klayout -zz -r scripts/spare_picture.py

# SPARE_STAGE names a stage database (3_place, 4_cts, 5_1_global_route) to
# draw before the final GDS exists. Its DEF is read against the LEF views,
# with the placement's spare list, since spares are FIRM from placement on.
SPARE_LIST      ?= $(BLOCK_DIR)/views/$(BLOCK)_spares.csv
SPARE_STAGE     ?=
ifeq ($(SPARE_STAGE),)
SPARE_DRAWN     ?= $(SPARE_LIST)
SPARE_LAYOUT    := $(FINAL_GDS)
SPARE_LEFS      :=
else
SPARE_DRAWN     ?= $(REPORTS)/3_place_spares.csv
SPARE_LAYOUT    := $(BLOCK_DIR)/$(SPARE_STAGE)_picture.def
SPARE_LEFS      := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef,$\
                   $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef,$\
                   $(abspath $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef)
endif

SPARE_CASES     := tests/cases/spares
SPARE_CASE_DIR  := $(BUILD)/spare_cases
SPARE_CASE_GDS  := $(SPARE_CASE_DIR)/layout.gds

.PHONY: spare-picture test-spare-picture

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# No prerequisites, so that a picture of another build folder never starts
# a flow run. A missing GDS or spare list fails in the script instead.
spare-picture:
ifneq ($(SPARE_STAGE),)
	@mkdir -p $(LOGS)
	PICTURE_DB=$(BLOCK_DIR)/$(SPARE_STAGE).odb PICTURE_DEF=$(SPARE_LAYOUT) \
	    openroad -exit -no_init -threads 1 -log $(LOGS)/spare_picture_def.log scripts/write_def.tcl
endif
	$(SPARE_KLAYOUT) -rd layout=$(SPARE_LAYOUT) -rd spares=$(SPARE_DRAWN) $(if $(SPARE_LEFS),-rd lefs=$(SPARE_LEFS)) \
	    -rd out=$(SPARE_PICTURE) -rd width=1000

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
$(SPARE_CASE_GDS): $(SPARE_CASES)/make_layout.py
	@mkdir -p $(@D)
	timeout 60 klayout -zz -r $< -rd out=$@

# Each case is a spare list and the message it must fail with.
SPARE_CASE_missing        := absent.csv missing input .*absent.csv
SPARE_CASE_empty          := empty.csv .*empty.csv is empty
SPARE_CASE_header_only    := header_only.csv .*header_only.csv lists no spare cell
SPARE_CASE_unparsed       := unparsed.csv line 3 of .* has 4 fields
SPARE_CASE_not_a_number   := not_a_number.csv line 4 of .* not a number
SPARE_CASE_unknown_master := unknown_master.csv master sky130_fd_sc_hd__conb_2 of line 5 is not in
SPARE_CASE_outside        := outside.csv line 6 of .* outside the layout

define spare_case
$(SPARE_KLAYOUT) -rd layout=$(SPARE_CASE_GDS) -rd spares=$(SPARE_CASES)/$(1) \
    -rd out=$(SPARE_CASE_DIR)/$(basename $(1)).png -rd width=400 > $(SPARE_CASE_DIR)/$(basename $(1)).out 2>&1
endef

define spare_fails
	@rm -f $(SPARE_CASE_DIR)/$(basename $(word 1,$(SPARE_CASE_$(1)))).png
	@if $(call spare_case,$(word 1,$(SPARE_CASE_$(1)))); then echo "test-spare-picture: the $(1) case passed"; exit 1; fi
	@grep -E '^FAIL spare_picture: $(wordlist 2,99,$(SPARE_CASE_$(1)))' $(SPARE_CASE_DIR)/$(basename $(word 1,$(SPARE_CASE_$(1)))).out \
	    || { echo "test-spare-picture: the $(1) case failed for another reason"; exit 1; }
	@test ! -e $(SPARE_CASE_DIR)/$(basename $(word 1,$(SPARE_CASE_$(1)))).png \
	    || { echo "test-spare-picture: the $(1) case left a picture"; exit 1; }

endef

SPARE_BAD_CASES := missing empty header_only unparsed not_a_number unknown_master outside

test-spare-picture: $(SPARE_CASE_GDS)
	@rm -f $(SPARE_CASE_DIR)/good.png
	@$(call spare_case,good.csv) || { cat $(SPARE_CASE_DIR)/good.out; \
	    echo "test-spare-picture: the good case failed"; exit 1; }
	@grep -E '^island west_1: 3 cells, ' $(SPARE_CASE_DIR)/good.out
	@grep -E '^wrote .*good.png \(2 islands, 5 cells\)$$' $(SPARE_CASE_DIR)/good.out
	@test -s $(SPARE_CASE_DIR)/good.png
	$(foreach case,$(SPARE_BAD_CASES),$(call spare_fails,$(case)))
	@echo "test-spare-picture: every bad input failed as expected"
