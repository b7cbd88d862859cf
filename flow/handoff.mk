# Hand-off views of both levels

HANDOFF_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR ?= $(HANDOFF_REPO)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_ENGINE = $(HANDOFF_DIR)/pfe_engine
HANDOFF_TOP = $(HANDOFF_DIR)/pfe_top
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_SCRIPTS = $(HANDOFF_REPO)/flow/handoff
HANDOFF_TOP_FINAL = $(abspath $(TOP_BUILD))/final
HANDOFF_RAMS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
HANDOFF_ENGINE_LIBS = $(addprefix $(HANDOFF_ENGINE)/pfe_engine_,ss.lib tt.lib ff.lib)

# Corner names of the views and of the flow
HANDOFF_CORNER.ss = slow
HANDOFF_CORNER.tt = typical
HANDOFF_CORNER.ff = fast

HANDOFF_VIEWS = .gds .lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc
HANDOFF_FILES = $(addprefix $(HANDOFF_ENGINE)/pfe_engine,$(HANDOFF_VIEWS)) $(addprefix $(HANDOFF_TOP)/pfe_top,$(HANDOFF_VIEWS))

# The commit is read only when the manifest is written, because git
# describe --dirty refreshes the index.
HANDOFF_COMMIT ?= $(shell git -C $(HANDOFF_REPO) describe --always --dirty 2>/dev/null)

.PHONY: handoff handoff-views handoff-check check-demo-handoff handoff-force

# Build both levels to their final views, then the hand-off
# Each level is made by a make of its own, in order, because the top's
# settings take the engine views that exist when the makefiles are read.
handoff:
	$(MAKE) --no-print-directory engine-views
	$(MAKE) --no-print-directory top-final ENGINE_LEF=$(ENGINE_VIEWS)/pfe_engine.lef \
	  ENGINE_LIB=$(ENGINE_VIEWS)/pfe_engine_slow.lib
	$(MAKE) --no-print-directory handoff-views

# Views and manifest from the final databases as they stand
# Every view is written again on each run, and no flow output is named as a
# prerequisite, so this target never starts a layout stage.
handoff-views: $(HANDOFF_FILES)
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: no git commit found, set HANDOFF_COMMIT"; exit 1; }
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py --dir $(HANDOFF_DIR) --commit "$(HANDOFF_COMMIT)" \
	  --engine-work $(ENGINE_WORK) --engine-log $(ENGINE_WORK)/logs/asap7/pfe_engine/base/6_report.log \
	  --top-build $(abspath $(TOP_BUILD)) --top-log $(abspath $(TOP_LOGS))/6_report.log
	@echo "handoff: views and manifest in $(HANDOFF_DIR)"

# Fail on a missing input: $(call handoff_need,FILES)
handoff_need = @for file in $(1); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done

# Copy a view that the flow wrote: $(call handoff_copy,SOURCE)
define handoff_copy
	$(call handoff_need,$(1))
	@mkdir -p $(@D)
	cp $(1) $@
endef

# Run one openroad session with its log: $(call handoff_session,SCRIPT,LOG,SETTINGS)
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cd $(HANDOFF_REPO) && $(3) $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/$(1) \
	  > $(HANDOFF_LOGS)/$(2) 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(2); exit 1; }
	@grep '^handoff:' $(HANDOFF_LOGS)/$(2)
endef

# Engine layout, abstract, timing views, netlist and parasitics
$(HANDOFF_ENGINE)/pfe_engine.gds: handoff-force
	$(call handoff_copy,$(ENGINE_RESULTS)/6_final.gds)

$(HANDOFF_ENGINE)/pfe_engine.lef: handoff-force
	$(call handoff_copy,$(ENGINE_VIEWS)/pfe_engine.lef)

# The engine's timing views with the derates folded into their setup and hold
# arcs, which write_timing_model leaves out (derate_fold.tcl). The flow's own
# views, which the top's layout stages read, stay as written.
$(HANDOFF_ENGINE)/pfe_engine_%.lib: handoff-force
	@test -n "$(HANDOFF_CORNER.$*)" || { echo "handoff: unknown corner $*"; exit 1; }
	$(call handoff_need,$(ENGINE_VIEWS)/pfe_engine_$(HANDOFF_CORNER.$*).lib $(ENGINE_RESULTS)/6_final.odb $(ENGINE_VIEWS)/pfe_engine.spef)
	$(call handoff_session,derate_fold_engine.tcl,pfe_engine_$*_fold.log,\
	  HANDOFF_CORNER=$(HANDOFF_CORNER.$*) HANDOFF_MACRO_LIBS="$(HANDOFF_RAMS)" \
	  HANDOFF_ODB=$(ENGINE_RESULTS)/6_final.odb HANDOFF_SPEF=$(ENGINE_VIEWS)/pfe_engine.spef \
	  HANDOFF_SDC=constraints/pfe_engine.sdc HANDOFF_OUT=$(HANDOFF_LOGS)/pfe_engine_$*_fold.tsv)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/fold_views.py --view $(ENGINE_VIEWS)/pfe_engine_$(HANDOFF_CORNER.$*).lib \
	  --table $(HANDOFF_LOGS)/pfe_engine_$*_fold.tsv --out $@

$(HANDOFF_ENGINE)/pfe_engine.v: handoff-force
	$(call handoff_copy,$(ENGINE_VIEWS)/pfe_engine.v)

# Link the one extraction under each corner's name, since ASAP7 has one RC set
$(HANDOFF_ENGINE)/pfe_engine_ss.spef: handoff-force
	$(call handoff_copy,$(ENGINE_VIEWS)/pfe_engine.spef)

$(HANDOFF_ENGINE)/pfe_engine_tt.spef $(HANDOFF_ENGINE)/pfe_engine_ff.spef: $(HANDOFF_ENGINE)/pfe_engine_ss.spef
	ln -f $< $@

# Engine constraints of one mode
$(HANDOFF_ENGINE)/pfe_engine_%.sdc: handoff-force
	$(call handoff_need,$(ENGINE_RESULTS)/6_final.odb $(ENGINE_VIEWS)/pfe_engine.spef)
	$(call handoff_session,sdc.tcl,pfe_engine_$*_sdc.log,\
	  HANDOFF_DESIGN=pfe_engine HANDOFF_MODE=$* HANDOFF_MACRO_LIBS="$(HANDOFF_RAMS)" \
	  HANDOFF_ODB=$(ENGINE_RESULTS)/6_final.odb HANDOFF_SPEF=$(ENGINE_VIEWS)/pfe_engine.spef \
	  HANDOFF_SDC=constraints/pfe_engine.sdc HANDOFF_OUT=$@)

# Top layout with the engines merged, netlist and parasitics
$(HANDOFF_TOP)/pfe_top.gds: handoff-force
	$(call handoff_copy,$(HANDOFF_TOP_FINAL)/6_final.gds)

$(HANDOFF_TOP)/pfe_top.v: handoff-force
	$(call handoff_copy,$(HANDOFF_TOP_FINAL)/6_final.v)

$(HANDOFF_TOP)/pfe_top_ss.spef: handoff-force
	$(call handoff_copy,$(HANDOFF_TOP_FINAL)/6_final.spef)

$(HANDOFF_TOP)/pfe_top_tt.spef $(HANDOFF_TOP)/pfe_top_ff.spef: $(HANDOFF_TOP)/pfe_top_ss.spef
	ln -f $< $@

# Top abstract
$(HANDOFF_TOP)/pfe_top.lef: handoff-force
	$(call handoff_need,$(HANDOFF_TOP_FINAL)/6_final.odb)
	$(call handoff_session,abstract.tcl,pfe_top_lef.log,\
	  HANDOFF_ODB=$(HANDOFF_TOP_FINAL)/6_final.odb HANDOFF_OUT=$@)

# Top constraints of one mode, with the engines as their own views
$(HANDOFF_TOP)/pfe_top_%.sdc: handoff-force $(HANDOFF_ENGINE_LIBS)
	$(call handoff_need,$(HANDOFF_TOP_FINAL)/6_final.odb $(HANDOFF_TOP_FINAL)/6_final.spef $(HANDOFF_ENGINE_LIBS))
	$(call handoff_session,sdc.tcl,pfe_top_$*_sdc.log,\
	  HANDOFF_DESIGN=pfe_top HANDOFF_MODE=$* HANDOFF_MACRO_LIBS="$(HANDOFF_ENGINE)/pfe_engine_{view}.lib" \
	  HANDOFF_ODB=$(HANDOFF_TOP_FINAL)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_FINAL)/6_final.spef \
	  HANDOFF_SDC=constraints/pfe_top.sdc HANDOFF_OUT=$@)

# Drop the clock port's driving cell for the timing views
# write_timing_model would count that cell's delay into every arc.
$(HANDOFF_LOGS)/pfe_top_views.sdc: $(HANDOFF_TOP)/pfe_top_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell .*\[get_ports {clk}\]$$' $< > $@ || true
	@test "$$(( $$(wc -l < $<) - $$(wc -l < $@) ))" = 1 \
	  || { echo "handoff: $< has no single driving cell line for clk to drop"; rm -f $@; exit 1; }

# Top timing view of one corner, on the engines' hand-off views, with the
# derates folded into its setup and hold arcs as in the engine's
$(HANDOFF_TOP)/pfe_top_%.lib: $(HANDOFF_LOGS)/pfe_top_views.sdc
	@test -n "$(HANDOFF_CORNER.$*)" || { echo "handoff: unknown corner $*"; exit 1; }
	$(call handoff_session,top_views.tcl,pfe_top_$*_lib.log,\
	  HANDOFF_CORNER=$(HANDOFF_CORNER.$*) HANDOFF_LIBRARY=pfe_top_$* \
	  HANDOFF_MACRO_LIBS="$(HANDOFF_ENGINE)/pfe_engine_{view}.lib" \
	  HANDOFF_ODB=$(HANDOFF_TOP_FINAL)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_FINAL)/6_final.spef \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/pfe_top_views.sdc HANDOFF_OUT=$(HANDOFF_LOGS)/pfe_top_$*_written.lib \
	  HANDOFF_FOLD=$(HANDOFF_LOGS)/pfe_top_$*_fold.tsv)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/fold_views.py --view $(HANDOFF_LOGS)/pfe_top_$*_written.lib \
	  --table $(HANDOFF_LOGS)/pfe_top_$*_fold.tsv --out $@

# Top timing on the engine views against flat timing, at the engine boundaries
# A timing model holds one figure for each arc, where flat timing derates the
# engine's own clock tree early and late, 5% each way, path by path. A
# boundary group may therefore move by up to 10% of the engine's insertion
# delay, which the script reads from each view. Anything beyond that is a
# fault of the view. The check reads the hand-off views, whose setup and hold
# arcs hold the derates (derate_fold.tcl).
HANDOFF_CHECK_SPREAD ?= 0.10
HANDOFF_CHECK_WORK ?= $(HANDOFF_DIR)/check
HANDOFF_CHECK_ARGS = --top-netlist $(HANDOFF_TOP)/pfe_top.v --engine-netlist $(HANDOFF_ENGINE)/pfe_engine.v \
  --top-spef '$(HANDOFF_TOP)/pfe_top_{corner}.spef' --engine-spef '$(HANDOFF_ENGINE)/pfe_engine_{corner}.spef' \
  $(foreach engine,$(FINAL_ENGINES),--engine u_engine_$(engine)) --sdc $(HANDOFF_REPO)/constraints/pfe_top.sdc \
  --derate-spread $(HANDOFF_CHECK_SPREAD) --threads $(HANDOFF_THREADS) --parallel 2

handoff-check:
	$(HANDOFF_SCRIPTS)/compare_timing.py $(HANDOFF_CHECK_ARGS) --engine-lib '$(HANDOFF_ENGINE)/pfe_engine_{corner}.lib' \
	  --out $(HANDOFF_CHECK_WORK)

# The comparison with the slow engine view standing in for the fast one, which must fail on hold at FF
check-demo-handoff:
	HANDOFF_DEMO_WORK=$(HANDOFF_DIR)/check_demo $(CHECKS_REPO)/tests/handoff_slow_view.sh $(HANDOFF_ENGINE) \
	  $(HANDOFF_SCRIPTS)/compare_timing.py $(HANDOFF_CHECK_ARGS)
