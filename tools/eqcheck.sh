#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

work=$(realpath -m "$1")
database=$2
top=$3
synth=$4
libs=$5
clocks=$6
shift 6
threads=${THREADS:-8}

# eqcheck refuses links and inputs beside the job, so the inputs go one folder down
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# write the layout netlist
echo "eqcheck: writing the netlist of $database"
cat > in/write.tcl <<EOF
read_db $database
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} in/layout.v
EOF
laypnr -exit -no_init -no_splash -threads "$threads" in/write.tcl > in/write.log 2>&1

# Scan outputs are not in the comparison: take them off the reference and the netlist copy.
echo "eqcheck: writing the reference of $top"
lib_words=()
for lib in $libs; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out --findings in/findings.txt \
  --threads "$threads" -o in/ref.v "$@" > in/ref.log 2>&1
python3 - in/layout.v in/net.v <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != "scan_out") + ");", text, count=1)
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out;)", r"\1wire\2", text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
cp -r "$synth/hints" in/hints

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

echo "eqcheck: proving in/net.v against in/ref.v"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck: exit $status"
exit $status
