# Hand-off views of both levels, from the final routed databases

VIEWS_SOURCE ?= $(FLOW_BUILD)
VIEWS_OUT ?= build/views
VIEWS_SDC ?= constraints
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
LIBERTY_DIR ?= build/liberty

.PHONY: views liberty-check liberty-check-bad

# One openroad session of a level's views: $(1) level, $(2) log name,
# $(3) environment
define views_session
	@mkdir -p $(VIEWS_OUT)/$(1)/logs
	@echo "views: $(1) $(2)"
	FLOW_BUILD=$(VIEWS_SOURCE) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_VIEW_STAGE=6_final \
		FLOW_VIEW_DIR=$(abspath $(VIEWS_OUT)/$(1)) FLOW_VIEW_SDC=$(VIEWS_SDC)/$(1).sdc FLOW_VIEW_HANDOFF=1 $(3) \
		$(OPENROAD) -no_init -exit flow/abstract.tcl > $(VIEWS_OUT)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -20 $(VIEWS_OUT)/$(1)/logs/$(2).log; exit 1; }
endef

# Views of one level: $(1) level, $(2) views of the partitions inside it,
# $(3) to $(5) the early views of the slow, typical and fast corners, which
# only the partition writes.
# A corner's session extracts its parasitics and writes its Liberty, and the
# slow one the abstract too. A mode's constraints are read over the slow
# corner's parasitics, since the port budgets follow the clock arrival. The
# final stage writes the netlist with the database, whose hash covers both.
define level_views
$(VIEWS_OUT)/$(1)/views.sha: $(VIEWS_SOURCE)/$(1)/6_final.odb $(VIEWS_SOURCE)/$(1)/6_final.gds \
		flow/abstract.tcl flow/$(1)/setup.tcl $(VIEWS_SDC)/$(1).sdc $(FLOW_LIB) $(2) FORCE
	$$(flow_hash)

$(VIEWS_OUT)/$(1)/$(1)_slow.lib $(VIEWS_OUT)/$(1)/$(1)_slow.spef $(VIEWS_OUT)/$(1)/$(1).lef $(3) &: \
		$(VIEWS_OUT)/$(1)/views.sha
	$$(call views_session,$(1),slow,FLOW_CORNER=slow)
$(VIEWS_OUT)/$(1)/$(1)_typical.lib $(VIEWS_OUT)/$(1)/$(1)_typical.spef $(4) &: $(VIEWS_OUT)/$(1)/views.sha
	$$(call views_session,$(1),typical,FLOW_CORNER=typical)
$(VIEWS_OUT)/$(1)/$(1)_fast.lib $(VIEWS_OUT)/$(1)/$(1)_fast.spef $(5) &: $(VIEWS_OUT)/$(1)/views.sha
	$$(call views_session,$(1),fast,FLOW_CORNER=fast)
$(VIEWS_OUT)/$(1)/$(1)_%.sdc: $(VIEWS_OUT)/$(1)/$(1)_slow.spef
	$$(call views_session,$(1),$$*,FLOW_CORNER=slow FLOW_VIEW_MODE=$$*)

$(VIEWS_OUT)/$(1)/$(1).gds: $(VIEWS_OUT)/$(1)/views.sha
	cp $(VIEWS_SOURCE)/$(1)/6_final.gds $$@
$(VIEWS_OUT)/$(1)/$(1).v: $(VIEWS_OUT)/$(1)/views.sha
	cp $(VIEWS_SOURCE)/$(1)/6_final.v $$@
endef

# The top's views read the partition's own views, as its flow does
VIEWS_LANE := $(addprefix $(VIEWS_SOURCE)/ltm_lane/views/,ltm_lane.lef ltm_lane_slow.lib ltm_lane_fast.lib ltm_lane_typical.lib)
LANE_EARLY = $(VIEWS_OUT)/ltm_lane/ltm_lane_$(1)_early.lib
$(eval $(call level_views,ltm_lane,,$(call LANE_EARLY,slow),$(call LANE_EARLY,typical),$(call LANE_EARLY,fast)))
$(eval $(call level_views,ltm_top,$(VIEWS_LANE)))

VIEW_FILES := $(foreach level,$(LEVELS),$(addprefix $(VIEWS_OUT)/$(level)/,$(level).gds $(level).lef $(level).v \
	$(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(level)_$(mode).sdc))) \
	$(foreach corner,$(VIEW_CORNERS),$(call LANE_EARLY,$(corner)))
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files under $(VIEWS_OUT)"

# The partition's Liberty against flat timing at the slow and fast corners
# It reads the functional flat runs of make flat.
liberty-check: $(addprefix $(VIEWS_OUT)/ltm_lane/ltm_lane_,slow.lib fast.lib slow_early.lib fast_early.lib)
	@status=0; for corner in slow fast; do \
		mkdir -p $(LIBERTY_DIR)/$$corner; \
		LIBERTY_CORNER=$$corner LIBERTY_VIEW=$(VIEWS_OUT)/ltm_lane/ltm_lane_$$corner.lib \
			LIBERTY_EARLY=$(VIEWS_OUT)/ltm_lane/ltm_lane_$${corner}_early.lib \
			LIBERTY_FLAT=$(FLAT_DIR)/func_$$corner/lane_ports.tsv LIBERTY_OUT=$(LIBERTY_DIR)/$$corner \
			FLAT_THREADS=$(THREADS) sta -no_init -exit scripts/liberty_check.tcl \
			> $(LIBERTY_DIR)/$$corner.log 2>&1 || status=1; \
		grep "^LIBERTY" $(LIBERTY_DIR)/$$corner.log | grep -v "^LIBERTY miss" || tail -5 $(LIBERTY_DIR)/$$corner.log; \
		grep -m5 "^LIBERTY miss" $(LIBERTY_DIR)/$$corner.log || true; \
	done; exit $$status

# One bad view for the Liberty check, at the fast corner: $(1) name, $(2)
# view, $(3) the finding expected, $(4) early view
define liberty_bad_case
	@if LIBERTY_CORNER=fast LIBERTY_VIEW=$(2) LIBERTY_EARLY=$(4) LIBERTY_FLAT=$(FLAT_DIR)/func_fast/lane_ports.tsv \
		LIBERTY_OUT=$(LIBERTY_DIR)/bad/$(1) FLAT_THREADS=$(THREADS) \
		sta -no_init -exit scripts/liberty_check.tcl > $(LIBERTY_DIR)/bad/$(1).log 2>&1; then \
		echo "liberty-check-bad: the $(1) view passed"; exit 1; fi
	@grep -m1 -E "$(3)" $(LIBERTY_DIR)/bad/$(1).log \
		|| { echo "liberty-check-bad: the $(1) view failed without the expected finding"; \
		tail -3 $(LIBERTY_DIR)/bad/$(1).log; exit 1; }
endef

# Show that the Liberty check catches bad views: the slow view offered as
# the fast one, a view whose rec_valid pin was renamed, and a truncated view
liberty-check-bad: $(addprefix $(VIEWS_OUT)/ltm_lane/ltm_lane_,slow.lib fast.lib slow_early.lib fast_early.lib)
	@mkdir -p $(LIBERTY_DIR)/bad
	$(PYTHON) tests/cases/liberty_bad.py rename $(VIEWS_OUT)/ltm_lane/ltm_lane_fast.lib $(LIBERTY_DIR)/bad/renamed.lib
	$(PYTHON) tests/cases/liberty_bad.py rename $(VIEWS_OUT)/ltm_lane/ltm_lane_fast_early.lib $(LIBERTY_DIR)/bad/renamed_early.lib
	$(PYTHON) tests/cases/liberty_bad.py truncate $(VIEWS_OUT)/ltm_lane/ltm_lane_fast.lib $(LIBERTY_DIR)/bad/truncated.lib
	$(call liberty_bad_case,slow,$(VIEWS_OUT)/ltm_lane/ltm_lane_slow.lib,^LIBERTY miss: .* clock_to_output_min: view,$(VIEWS_OUT)/ltm_lane/ltm_lane_slow_early.lib)
	$(call liberty_bad_case,renamed,$(LIBERTY_DIR)/bad/renamed.lib,rec_valid.*(unmatched in the view|cannot link),$(LIBERTY_DIR)/bad/renamed_early.lib)
	$(call liberty_bad_case,truncated,$(LIBERTY_DIR)/bad/truncated.lib,^LIBERTY FAIL: cannot read,$(VIEWS_OUT)/ltm_lane/ltm_lane_fast_early.lib)
	@echo "liberty-check-bad: all three bad views were caught"
