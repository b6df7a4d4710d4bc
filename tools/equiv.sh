#!/bin/sh
# usage: tools/equiv.sh netlist=FILE out=DIR top=NAME num_taps=N sources=LIST stages=DIR threads=N liberty="FILES" [wall=SECONDS]
set -eu

for arg in "$@"; do
  case $arg in
    netlist=*) netlist=${arg#*=} ;;
    out=*) out=${arg#*=} ;;
    top=*) top=${arg#*=} ;;
    num_taps=*) num_taps=${arg#*=} ;;
    sources=*) sources=${arg#*=} ;;
    stages=*) stages=${arg#*=} ;;
    threads=*) threads=${arg#*=} ;;
    liberty=*) liberty=${arg#*=} ;;
    wall=*) wall=${arg#*=} ;;
    *) echo "equiv.sh: unknown argument $arg" >&2; exit 4 ;;
  esac
done
wall=${wall:-3600}

# eqcheck refuses paths through symbolic links, and inputs in its own folder
work=$(realpath -m "$out")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_flags=
lib_yaml=
for lib in $liberty; do
  lib_flags="$lib_flags --lib $lib"
  lib_yaml="$lib_yaml${lib_yaml:+, }'$(realpath "$lib")'"
done

# scan_out is tied low in the rtl and driven by the chains in the layout, so
# both sides are compared without it
gatesyn ref --top "$top" -G "NUM_TAPS=$num_taps" $lib_flags --threads "$threads" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(cat "$sources")
python3 tools/strip_port.py --top "$top" --port scan_out "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# golden_x stays free, so an x that reaches an output fails the check; the
# findings tell where the reference holds one
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" >&2 || true

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_yaml]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
