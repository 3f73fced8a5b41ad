#!/bin/bash
# ============================================================================
# equivalence_job.sh : eqcheck job for a netlist against its RTL
# ============================================================================
# equivalence_job.sh TOP 'LIBS' 'CLOCKS' 'HELD'
top=$1
libs=$2
clocks=$3
held=$4

join() { local IFS=,; echo "$*"; }

echo "input_paths:"
echo "  - ['in/ref.v', 'in/ref.v.boxes']"
echo "  - ['in/net.v', 'in/ref.v.boxes']"
echo "verilog_design1_top: '$top'"
echo "verilog_design2_top: '$top'"
echo "liberty_files: [$(join $libs)]"
echo "mode: replace"
echo "golden_x: free"
echo "coarse_cells: true"
echo "clock: [$(join $clocks)]"
echo "hints: ['in/stages']"
echo "budget_wall_s: 3600"
if [ $(echo $clocks | wc -w) -gt 1 ]; then
  echo "control_rule: off"
fi
if [ -n "$held" ]; then
  echo "constants: {$(for port in $held; do printf "'%s': 0, " $port; done | sed 's/, $//')}"
fi
