# testbench runs, in the simulator and as signoff builds them in Verilator;
# the runs and the bench files are read from the "bench" entry of design.json

TB_DIR ?= build/tb
TB_PERIOD_NS ?= 0.888889

bench_field = $(shell python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(DESIGN_JSON) $(1))
TB_FILES = $(call bench_field,files)
TB_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(p.replace("+", "").replace(" ", ",") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON))

.PHONY: bench bench-verilator

$(TB_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(TB_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# every run in the simulator, stopping at the first that fails
bench: $(TB_DIR)/files.f
	@for run in $(TB_RUNS); do \
	  args=$$(echo $$run | sed 's/\([^,]*\)/+\1/g; s/,/ /g'); \
	  log=$(TB_DIR)/$$run.log; \
	  $(SIM) -f $(TB_DIR)/files.f --top dpd_tb --seed 1 --timescale 1ns/1ps $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    grep -m 20 'ERROR\|BENCH\|error' $$log; echo "bench run $$run failed, log in $$log"; exit 1; \
	  fi; \
	  echo "bench run $$run passed"; \
	done

$(TB_DIR)/verilator/dpd_tb: $(TB_DIR)/files.f $(RTL_FILES) $(TB_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module dpd_tb \
	  -Mdir $(TB_DIR)/verilator -o dpd_tb -f $(TB_DIR)/files.f > $(TB_DIR)/verilator.log 2>&1 \
	  || { grep -m 20 '%Error' $(TB_DIR)/verilator.log; exit 1; }

# every run, built and run as signoff does, with the time of each
bench-verilator: $(TB_DIR)/verilator/dpd_tb
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | sed 's/\([^,]*\)/+\1/g; s/,/ /g'); \
	  log=$(TB_DIR)/verilator-$$run.log; \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    printf '%-32s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-32s FAIL %6.2f s, log in %s\n' $$run $$seconds $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
