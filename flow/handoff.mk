# Hand-off of each level to chip integration: views, reports and a checklist in build/handoff/LEVEL
# make handoff RUN=R18 names the run in each checklist.

HANDOFF ?= $(BUILD)/handoff
RUN ?= unnamed
SIGNOFF_OUT ?= $(BUILD)/signoff
HANDOFF_LEVELS := tkp_slice tkp_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_RAILS := VDD VSS
# The hardened blocks that each level holds, as BLOCKS in flow/LEVEL.mk
HANDOFF_BLOCKS.tkp_slice :=
HANDOFF_BLOCKS.tkp_top := tkp_slice
# The hand-off sessions only read and time the final database, and the timer gives the same
# results at any thread count, so they need not run at the flow's THREADS.
HANDOFF_THREADS ?= 3
# The project's checks print their results. make signoff's output of each is kept as
# build/check-NAME.log, and a check with no log gives MISSING in the checklist.
CHECK_LOGS ?= $(wildcard $(foreach check,scan reset flat layout antenna,$(BUILD)/check-$(check).log))

HANDOFF_ENV = env DESIGN=$(1) LEVEL_DIR=$(BUILD)/$(1) BLOCK_VIEWS=views THREADS=$(HANDOFF_THREADS)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Steps
# A step writes FILE.partial, which becomes FILE only when the step succeeds and the file is not
# empty, so that a failed step leaves nothing that make would take as made.
define handoff_copy
	@mkdir -p $(dir $(2))
	@test -s $(1) || { echo "$(1): absent or empty"; exit 1; }
	cp $(1) $(2).partial
	@mv $(2).partial $(2)
endef

define handoff_run
	@mkdir -p $(dir $(strip $(2)))
	@echo "$(strip $(2))"
	@if ! $(1) > $(strip $(2)).partial 2>&1 || ! test -s $(strip $(2)).partial; then \
	  tail -20 $(strip $(2)).partial; rm -f $(strip $(2)).partial; echo "$(strip $(2)): step failed"; exit 1; \
	fi
	@mv $(strip $(2)).partial $(strip $(2))
endef

define handoff_keep
	@for file in $(1); do \
	  if ! test -s $$file.partial; then echo "$$file: not written"; rm -f $$file.partial; exit 1; fi; \
	  mv $$file.partial $$file; \
	done
endef

handoff_timing_reports = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(1)/reports/timing/$(1).$(mode).$(corner).txt))

handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1).pg.v $(1).cdl checklist.md \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc $(1).$(mode).resolved.sdc) \
  $(addprefix reports/,abstract.txt timing.txt power.txt ir.txt drc.txt lvs.txt antenna.txt antenna_strict.log \
    checklist.txt $(foreach rail,$(HANDOFF_RAILS),ir/$(rail).png))) $(call handoff_timing_reports,$(1))

# Views and reports of one level
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	$$(call handoff_copy,$$<,$$@)

# The abstract as the level above was built with it, checked against the database
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/reports/abstract.txt &: $(BUILD)/$(1)/views/final.stamp \
  $(BUILD)/$(1)/6_final.odb $(foreach block,$(HANDOFF_BLOCKS.$(1)),$(BUILD)/$(block)/views/final.stamp) \
  flow/scripts/handoff_lef.tcl
	$$(call handoff_run,$(call HANDOFF_ENV,$(1)) LEF_FILE=$(BUILD)/$(1)/views/$(1).lef \
	  $(OPENROAD) flow/scripts/handoff_lef.tcl,$(HANDOFF)/$(1)/reports/abstract.txt)
	$$(call handoff_copy,$(BUILD)/$(1)/views/$(1).lef,$(HANDOFF)/$(1)/$(1).lef)

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/final.stamp
	$$(call handoff_copy,$(BUILD)/$(1)/views/$(1)_$$*.lib,$$@)

$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/6_final_%.spef
	$$(call handoff_copy,$$<,$$@)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(BUILD)/$(1)/6_final.odb flow/scripts/handoff_netlist.tcl
	$$(call handoff_run,$(call HANDOFF_ENV,$(1)) NETLIST=$(HANDOFF)/$(1)/$(1).v.partial \
	  SUPPLY_NETLIST=$(HANDOFF)/$(1)/$(1).pg.v.partial $(OPENROAD) flow/scripts/handoff_netlist.tcl,\
	  $(HANDOFF)/logs/$(1)/netlist.log)
	$$(call handoff_keep,$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v)

# The SDC files of each mode, which must be those that the sign-off run read
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc) &: signoff/$(1).toml \
  $(wildcard constraints/$(1).*.sdc) $(SIGNOFF_OUT)/$(1)/report.json flow/scripts/handoff_reports.py
	@mkdir -p $(HANDOFF)/$(1)
	$(PYTHON) flow/scripts/handoff_reports.py sdc --level $(1) --signoff $(SIGNOFF_OUT)/$(1) \
	  --toml signoff/$(1).toml --out $(HANDOFF)/$(1)

$(HANDOFF)/$(1)/reports/timing.txt: $(call handoff_timing_reports,$(1)) $(SIGNOFF_OUT)/$(1)/report.json \
  flow/scripts/handoff_reports.py
	$(PYTHON) flow/scripts/handoff_reports.py timing --level $(1) --signoff $(SIGNOFF_OUT)/$(1) \
	  --sessions $(call handoff_timing_reports,$(1)) --out $$@

$(HANDOFF)/$(1)/reports/power.txt: $(SIGNOFF_OUT)/$(1)/report.json $(SIGNOFF_OUT)/$(1)/power/instances.tsv \
  flow/scripts/handoff_reports.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/handoff_reports.py power --level $(1) --signoff $(SIGNOFF_OUT)/$(1) --out $$@

# Maps of the drop, drawn from the voltages that the sign-off command's solver wrote
$(HANDOFF)/$(1)/reports/ir/%.png $(HANDOFF)/$(1)/reports/ir/%.txt: $(SIGNOFF_OUT)/$(1)/ir/%.voltage.csv \
  $(SIGNOFF_OUT)/$(1)/ir/%.log $(SIGNOFF_OUT)/$(1)/report.json flow/scripts/handoff_irmap.py
	$$(call handoff_run,env DESIGN=$(1) RAIL=$$* IR_DIR=$(SIGNOFF_OUT)/$(1)/ir \
	  IR_PNG=$(HANDOFF)/$(1)/reports/ir/$$*.partial.png SIGNOFF_REPORT=$(SIGNOFF_OUT)/$(1)/report.json \
	  $(KLAYOUT) -r flow/scripts/handoff_irmap.py,$(HANDOFF)/$(1)/reports/ir/$$*.txt)
	@test -s $(HANDOFF)/$(1)/reports/ir/$$*.partial.png || { echo "$$*: no map"; exit 1; }
	@mv $(HANDOFF)/$(1)/reports/ir/$$*.partial.png $(HANDOFF)/$(1)/reports/ir/$$*.png

$(HANDOFF)/$(1)/reports/ir.txt: $(SIGNOFF_OUT)/$(1)/report.json signoff/$(1).limits.toml \
  $(foreach rail,$(HANDOFF_RAILS),$(HANDOFF)/$(1)/reports/ir/$(rail).png $(SIGNOFF_OUT)/$(1)/ir/$(rail).log) \
  flow/scripts/handoff_reports.py
	$(PYTHON) flow/scripts/handoff_reports.py ir --level $(1) --signoff $(SIGNOFF_OUT)/$(1) \
	  --limits signoff/$(1).limits.toml --maps $(HANDOFF)/$(1)/reports/ir --rails $(HANDOFF_RAILS) --out $$@

$(HANDOFF)/$(1)/reports/drc.txt: $(SIGNOFF_OUT)/$(1)/report.json $(wildcard $(SIGNOFF_OUT)/$(1)/drc/*.lyrdb) \
  flow/scripts/handoff_reports.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/handoff_reports.py drc --level $(1) --signoff $(SIGNOFF_OUT)/$(1) --out $$@

$(HANDOFF)/$(1)/reports/lvs.txt: $(SIGNOFF_OUT)/$(1)/report.json $(SIGNOFF_OUT)/$(1)/lvs/extract.log \
  flow/scripts/handoff_reports.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/handoff_reports.py lvs --level $(1) --signoff $(SIGNOFF_OUT)/$(1) --out $$@

# The project's strict antenna deck on the level's GDS, kept with its marker database. A check that
# ran and failed keeps its log for the checklist; one that could not run fails the step.
$(HANDOFF)/$(1)/reports/antenna_strict.log: $(BUILD)/$(1)/6_final.gds scripts/checks/antenna_strict.py \
  scripts/checks/common.py
	@mkdir -p $$(@D)
	@echo "$$@"
	@rm -rf $(HANDOFF)/$(1)/reports/antenna_strict
	@$(PYTHON) scripts/checks/antenna_strict.py --gds $(BUILD)/$(1)/6_final.gds --topcell $(1) \
	  --work $(HANDOFF)/$(1)/reports/antenna_strict > $$@.partial 2>&1; \
	if grep -q '^cannot run' $$@.partial || ! grep -q '^check-antenna: ' $$@.partial; then \
	  tail -20 $$@.partial; rm -f $$@.partial; echo "$$@: the strict deck did not run"; exit 1; \
	fi
	@mv $$@.partial $$@

$(HANDOFF)/$(1)/reports/antenna.txt: $(SIGNOFF_OUT)/$(1)/report.json $(SIGNOFF_OUT)/$(1)/antenna/antenna.log \
  $(HANDOFF)/$(1)/reports/antenna_strict.log flow/scripts/handoff_reports.py
	$(PYTHON) flow/scripts/handoff_reports.py antenna --level $(1) --signoff $(SIGNOFF_OUT)/$(1) \
	  --strict $(HANDOFF)/$(1)/reports/antenna_strict.log --out $$@

# The checklist reads the checkout's commit, so it is written on every run
$(HANDOFF)/$(1)/checklist.md $(HANDOFF)/$(1)/reports/checklist.txt &: $(SIGNOFF_OUT)/$(1)/report.json \
  signoff/$(1).limits.toml $(CHECK_LOGS) $(HANDOFF)/$(1)/reports/antenna_strict.log $(HANDOFF)/$(1)/reports/abstract.txt \
  $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.odb flow/scripts/handoff_checklist.py FORCE
	$$(call handoff_run,$(PYTHON) flow/scripts/handoff_checklist.py --level $(1) --run $(RUN) --build $(BUILD) \
	  --signoff $(SIGNOFF_OUT)/$(1) --limits signoff/$(1).limits.toml --modes $(HANDOFF_MODES) \
	  --logs $(CHECK_LOGS) $(HANDOFF)/$(1)/reports/antenna_strict.log $(HANDOFF)/$(1)/reports/abstract.txt \
	  --out $(HANDOFF)/$(1)/checklist.md.partial,\
	  $(HANDOFF)/$(1)/reports/checklist.txt)
	$$(call handoff_keep,$(HANDOFF)/$(1)/checklist.md)

$(HANDOFF)/$(1)/SHA256SUMS: $(call handoff_files,$(1))
	@cd $(HANDOFF)/$(1) && find . -type f ! -name SHA256SUMS ! -name '*.partial' ! -name '*.partial.*' | sort \
	  | xargs sha256sum > SHA256SUMS.partial && mv SHA256SUMS.partial SHA256SUMS
	@echo "$$@: $$$$(wc -l < $$@) files"
endef

# Timing of one level in one mode at one corner, in a session of its own. The slow session also
# writes the SDC back as the timer resolved it, with each budget's reference pin in place of the
# sign-off command's helper that the SDC sources.
define handoff_timing
$(HANDOFF)/$(1)/reports/timing/$(1).$(2).$(3).txt $(if $(filter slow,$(3)),$(HANDOFF)/$(1)/$(1).$(2).resolved.sdc) &: \
  $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final_$(3).spef $(HANDOFF)/$(1)/$(1).$(2).sdc \
  $(foreach block,$(HANDOFF_BLOCKS.$(1)),$(BUILD)/$(block)/views/final.stamp) \
  flow/scripts/handoff_timing.tcl flow/scripts/libraries.tcl
	$$(call handoff_run,$(call HANDOFF_ENV,$(1)) CORNERS=$(3) MODE=$(2) SDC_FILE=$(HANDOFF)/$(1)/$(1).$(2).sdc \
	  $(if $(filter slow,$(3)),SDC_OUT=$(HANDOFF)/$(1)/$(1).$(2).resolved.sdc.partial) \
	  $(OPENROAD) flow/scripts/handoff_timing.tcl,$(HANDOFF)/$(1)/reports/timing/$(1).$(2).$(3).txt)
	$(if $(filter slow,$(3)),$$(call handoff_keep,$(HANDOFF)/$(1)/$(1).$(2).resolved.sdc))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# The slice's CDL is the flow's, which LVS at the top compares each slice against. The top's holds
# the slice's subcircuits too.
$(HANDOFF)/tkp_slice/tkp_slice.cdl: $(BUILD)/tkp_slice/6_final.cdl
	$(call handoff_copy,$<,$@)

$(HANDOFF)/tkp_top/tkp_top.cdl: $(BUILD)/tkp_top/6_final.odb $(BUILD)/tkp_slice/6_final.cdl flow/scripts/handoff_cdl.tcl
	$(call handoff_run,$(call HANDOFF_ENV,tkp_top) CDL_FILE=$@.partial.cdl $(OPENROAD) flow/scripts/handoff_cdl.tcl,\
	  $(HANDOFF)/logs/tkp_top/cdl.log)
	@test -s $@.partial.cdl || { echo "$@: not written"; exit 1; }
	@mv $@.partial.cdl $@
