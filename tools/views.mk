# hand-off views: Liberty at three corners, each mode's stand-alone constraints, and the abstract of
# the abstract rule
VIEW_CORNERS = slow typical fast
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/lateen_bmp_$(corner).lib)
VIEW_ARRIVALS = $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/lateen_bmp_arrivals_$(corner).txt)
VIEW_SDCS = $(FINAL_DIR)/lateen_bmp_func.sdc $(FINAL_DIR)/lateen_bmp_shift.sdc
VIEW_FILES = $(VIEW_LIBS) $(FINAL_DIR)/lateen_bmp.lef $(VIEW_SDCS)
VIEW_CONSTRAINTS = $(filter-out constraints/lateen_bmp.%,$(wildcard constraints/*.sdc))
VIEW_RUN = $(PNR_FINAL_ENV) laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit

# The views follow the layout by the content of its files. A layout that is there is not remade from
# here, because another folder's layout may lack its earlier stages; a missing one is built first.
VIEW_LAYOUT_FILES = $(PNR_DIR)/10_eco.odb $(PNR_FINAL_SPEF) $(PNR_FINAL_NETLIST)
VIEW_LAYOUT = $(FINAL_DIR)/views_layout.sha256
VIEW_LAYOUT_NAME = $$(awk '{ n = split($$2, path, "/"); printf "%s%s %s", (NR > 1 ? ", " : ""), path[n], substr($$1, 1, 12) }' $(VIEW_LAYOUT))

.PHONY: views view-files views-commit liberty-check view-layout-stamp
view-layout-stamp:

$(VIEW_LAYOUT): $(filter-out $(wildcard $(VIEW_LAYOUT_FILES)),$(VIEW_LAYOUT_FILES)) view-layout-stamp
	@mkdir -p $(dir $@)
	@sha256sum $(VIEW_LAYOUT_FILES) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one timer session a corner: the Liberty and each mode's mean clock arrivals
$(FINAL_DIR)/lateen_bmp_%.lib $(FINAL_DIR)/lateen_bmp_arrivals_%.txt: \
    $(call inputs,flow/views.tcl tools/views_timer.tcl $(PNR_COMMON) constraints/lateen_bmp.views.sdc $(VIEW_CONSTRAINTS)) $(VIEW_LAYOUT)
	VIEW_CORNER=$* VIEW_SDC=constraints/lateen_bmp.views.sdc VIEW_TIMER_TCL=tools/views_timer.tcl $(VIEW_RUN) -log $(PNR_DIR)/views_$*.log flow/views.tcl > /dev/null || \
	  { tail -n 20 $(PNR_DIR)/views_$*.log; exit 1; }
	@sed -i -e "1s|.*|/* lateen_bmp at the $* corner, written by flow/views.tcl from $(VIEW_LAYOUT_NAME) */|" \
	  -e 's|/\* Early times stand in the groups with an sdf_cond. \*/|/* the groups with an sdf_cond hold the early times */|' $(FINAL_DIR)/lateen_bmp_$*.lib

$(VIEW_SDCS): $(FINAL_DIR)/lateen_bmp_%.sdc: $(call inputs,flow/views_sdc.tcl constraints/lateen_bmp.%.sdc $(VIEW_CONSTRAINTS)) $(VIEW_ARRIVALS)
	tclsh flow/views_sdc.tcl constraints/lateen_bmp.$*.sdc $@ "$(VIEW_LAYOUT_NAME)" $(VIEW_ARRIVALS)

view-files: $(VIEW_FILES)

views: view-files $(PNR_FINAL_GDS) $(PNR_FINAL_NETLIST)

# Only the final layout's views are committed.
views-commit: $(VIEW_FILES)
	@mkdir -p views
	cp $(VIEW_FILES) views/

# Liberty against the flat timing of the routed block, both under the stand-alone func constraints,
# one corner a session. The tolerance is derived in the views record of runs/.
LIBERTY_CHECK_DIR = $(FINAL_DIR)/liberty_check
LIBERTY_TOLERANCE = --tolerance-ps 3 --boundary-share 0.5
LIBERTY_DRIVER_LIB = $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
liberty_tag = $(if $(filter slow,$(1)),SS,FF)

$(LIBERTY_CHECK_DIR)/ports_%.tsv: $(call inputs,flow/port_timing.tcl $(PNR_COMMON)) $(FINAL_DIR)/lateen_bmp_func.sdc $(VIEW_LAYOUT)
	@mkdir -p $(dir $@)
	$(PNR_FINAL_ENV) PORT_CORNER=$(call liberty_tag,$*) PORT_SDC=$(FINAL_DIR)/lateen_bmp_func.sdc PORT_OUT=$@.new \
	  sta -no_init -exit flow/port_timing.tcl > $(LIBERTY_CHECK_DIR)/ports_$*.log 2>&1 && mv $@.new $@ || \
	  { grep -v "^Warning" $(LIBERTY_CHECK_DIR)/ports_$*.log | tail -n 20; exit 1; }

liberty-check: $(LIBERTY_CHECK_DIR)/ports_slow.tsv $(LIBERTY_CHECK_DIR)/ports_fast.tsv $(VIEW_LIBS) $(FINAL_DIR)/lateen_bmp_func.sdc
	@status=0; \
	for lib in $(VIEW_LIBS); do python3 flow/liberty_arcs.py --lib $$lib --sdc $(FINAL_DIR)/lateen_bmp_func.sdc || status=1; done; \
	for corner in slow fast; do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  python3 flow/liberty_check.py --lib $(FINAL_DIR)/lateen_bmp_$$corner.lib --ports $(LIBERTY_CHECK_DIR)/ports_$$corner.tsv \
	    --sdc $(FINAL_DIR)/lateen_bmp_func.sdc --corner $$tag --driver-lib $(call LIBERTY_DRIVER_LIB,$${tag}) $(LIBERTY_TOLERANCE) \
	    --report $(LIBERTY_CHECK_DIR)/ports_$$corner.report.tsv || status=1; \
	done; exit $$status
