# Clock tree and routing stages, after placement

# The thread count is one of each stage's settings, since the results of
# repair and routing can change with it.
.PHONY: cts groute grepair route eco final route-demand

cts: place
	$(call flow_stage,cts,$(FLOW_BUILD)/place/inputs.sha256 $(FLOW_COMMON) $(FLOW_SDC) flow/scan.tcl flow/timing.tcl flow/cts.tcl,THREADS=$(THREADS) $(FLOW_TOOLS),cdf_emulator.odb,openroad -no_init -exit flow/cts.tcl)
	@cat $(FLOW_BUILD)/cts/cts.txt

# save_image draws off screen.
groute: cts
	$(call flow_stage,groute,$(FLOW_BUILD)/cts/inputs.sha256 $(FLOW_COMMON) $(FLOW_SDC) flow/timing.tcl flow/groute.tcl,THREADS=$(THREADS) $(FLOW_TOOLS),cdf_emulator.odb,env QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/groute.tcl)
	@cat $(FLOW_BUILD)/groute/groute.txt
	$(MAKE) --no-print-directory route-demand

# Demand across the lane band and the pin channels, from the global route's
# guides, measured again whenever the global route has run again.
route-demand:
	@if [ -s $(FLOW_BUILD)/groute/demand.txt ] && [ $(FLOW_BUILD)/groute/demand.txt -nt $(FLOW_BUILD)/groute/inputs.sha256 ]; then \
	  echo "route-demand: $(FLOW_BUILD)/groute/demand.txt kept"; \
	else \
	  rm -f $(FLOW_BUILD)/groute/demand.txt; \
	  DEMAND_INPUT=$(FLOW_BUILD)/groute/cdf_emulator.odb DEMAND_REPORT=$(FLOW_BUILD)/groute/demand.txt \
	    openroad -no_init -exit scripts/route_demand.tcl > $(FLOW_BUILD)/groute/demand.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/groute/demand.log; rm -f $(FLOW_BUILD)/groute/demand.txt; exit 1; }; \
	fi

grepair: groute
	$(call flow_stage,grepair,$(FLOW_BUILD)/groute/inputs.sha256 $(FLOW_COMMON) $(FLOW_SDC) flow/timing.tcl flow/grepair.tcl,THREADS=$(THREADS) $(FLOW_TOOLS),cdf_emulator.odb,openroad -no_init -exit flow/grepair.tcl)
	@cat $(FLOW_BUILD)/grepair/grepair.txt

# Detailed routing takes most of the machine's cores, with nothing else running.
# ROUTE_END_ITER, empty by default, caps the detailed router's iterations.
ROUTE_THREADS ?= 14
ROUTE_END_ITER ?=
route: grepair
	$(call flow_stage,route,$(FLOW_BUILD)/grepair/inputs.sha256 $(FLOW_COMMON) flow/route.tcl,THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) $(FLOW_TOOLS),cdf_emulator.odb,env THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) openroad -no_init -exit flow/route.tcl)

# The ECO round swaps cell flavors on the routed database and routes nothing.
eco: route
	$(call flow_stage,eco,$(FLOW_BUILD)/route/inputs.sha256 $(FLOW_COMMON) $(FLOW_SDC) flow/timing.tcl flow/eco.tcl flow/eco_apply.tcl,THREADS=$(THREADS) $(FLOW_TOOLS),cdf_emulator.odb,env THREADS=$(THREADS) openroad -no_init -exit flow/eco.tcl)
	@cat $(FLOW_BUILD)/eco/eco.txt

# FINAL_FROM=route takes the routed database past the ECO round.
FINAL_FROM ?= eco
final: $(FINAL_FROM)
	$(call flow_stage,final,$(FLOW_BUILD)/$(FINAL_FROM)/inputs.sha256 $(FLOW_COMMON) $(FLOW_SDC) flow/timing.tcl flow/final.tcl,THREADS=$(THREADS) FINAL_FROM=$(FINAL_FROM) $(FLOW_TOOLS),cdf_emulator.gds,env QT_QPA_PLATFORM=offscreen FINAL_FROM=$(FINAL_FROM) openroad -no_init -exit flow/final.tcl)
	@cat $(FLOW_BUILD)/final/final.txt
