#!/bin/sh
# usage: tools/mutant_equiv.sh tree=DIR file=PATH line=N old=TEXT new=TEXT out=DIR num_taps=N
#          [mode=replace|reset] [boxes="MODULES"] [liberty="FILES"] [threads=N] [wall=SECONDS]
set -eu

mode=replace
boxes=
liberty=
threads=4
wall=1800
for arg in "$@"; do
  case $arg in
    tree=*) tree=${arg#*=} ;;
    file=*) file=${arg#*=} ;;
    line=*) line=${arg#*=} ;;
    old=*) old=${arg#*=} ;;
    new=*) new=${arg#*=} ;;
    out=*) out=${arg#*=} ;;
    num_taps=*) num_taps=${arg#*=} ;;
    mode=*) mode=${arg#*=} ;;
    boxes=*) boxes=${arg#*=} ;;
    liberty=*) liberty=${arg#*=} ;;
    threads=*) threads=${arg#*=} ;;
    wall=*) wall=${arg#*=} ;;
    *) echo "mutant_equiv.sh: unknown argument $arg" >&2; exit 4 ;;
  esac
done

if [ -z "$liberty" ]; then
  lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
  for group in INVBUF SIMPLE AO OA; do
    liberty="$liberty $(ls $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)"
  done
  liberty="$liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_2048x39.lib"
fi

# eqcheck refuses paths through symbolic links, and inputs in its own folder
work=$(realpath -m "$out")
tree=$(realpath "$tree")
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"

# the mutant: one line of a copy of the rtl, changed once
cp -r "$tree/rtl" "$work/mutant/rtl"
python3 - "$work/mutant/$file" "$line" "$old" "$new" <<'EDIT'
import sys
path, number, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if lines[number - 1].count(old) != 1:
    sys.exit(f"mutant_equiv.sh: line {number} of {path} does not hold '{old}' once")
lines[number - 1] = lines[number - 1].replace(old, new)
open(path, "w").write("\n".join(lines))
EDIT
diff -u "$tree/$file" "$work/mutant/$file" > "$work/mutant.diff" || true

lib_flags=
lib_yaml=
for lib in $liberty; do
  lib_flags="$lib_flags --lib $lib"
  lib_yaml="$lib_yaml${lib_yaml:+, }'$(realpath "$lib")'"
done
box_flags=
for box in $boxes; do
  box_flags="$box_flags --blackbox $box --boxes-by-parameters"
done
design_files=
mutant_files=
for f in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$tree/design.json"); do
  design_files="$design_files $tree/$f"
  mutant_files="$mutant_files $work/mutant/$f"
done

# The design stays rtl and the mutant is synthesized, because the checker
# takes word-level cells on the golden side alone. Boxed units become free on
# both sides and are compared at their pins.
gatesyn ref --top dpd -G "NUM_TAPS=$num_taps" $lib_flags $box_flags --threads "$threads" \
  --remove-port scan_out --findings "$work/in/design.findings" -o "$work/in/design.v" $design_files
gatesyn --top dpd -G "NUM_TAPS=$num_taps" $lib_flags $box_flags --threads "$threads" --same-polarity \
  --stages "$work/in/stages" -o "$work/mutant.v" $mutant_files
python3 tools/strip_port.py --top dpd --port scan_out "$work/mutant.v" "$work/in/mutant.v"

sed -e "s|@LIBERTY@|$lib_yaml|" -e "s|@MODE@|$mode|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
  tools/mutant_equiv.yaml > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
