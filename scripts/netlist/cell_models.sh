#!/bin/bash
# Cell models from the kit's Liberty
# Usage: scripts/netlist/cell_models.sh OUT_FILE
set -euo pipefail
out=$1
lib_dir=${VCU_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
work=$(dirname "$out")/liberty
mkdir -p "$work"

# Collect the TT view of each flavour, as the function is the same at every corner
libs=()
for flavour in LVT RVT SLVT SRAM; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    found=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -1 || true)
    if [ -z "$found" ]; then
      echo "cell models: FAIL, no TT Liberty for $group $flavour in $lib_dir"
      exit 1
    fi
    libs+=("$found")
  done
done
echo "cell models: ${#libs[@]} Liberty files from $lib_dir"

# Unpack into the work folder
read_cmds=""
for lib in "${libs[@]}"; do
  plain=$work/$(basename "${lib%.gz}")
  case $lib in
    *.gz) zcat "$lib" > "$plain" ;;
    *) cp "$lib" "$plain" ;;
  esac
  read_cmds+="read_liberty -ignore_miss_func $plain; "
done

# Write the functional models
TMPDIR=/tmp timeout 600 yosys -q -l "$work/yosys.log" -p "$read_cmds write_verilog -noattr $out.tmp" > /dev/null
modules=$(grep -c '^module' "$out.tmp")

# Wrap every clock gate cell around the project's own model, since Yosys leaves out cells that
# Liberty describes by a statetable
icg_cells=$(grep -h -B2 'clock_gating_integrated_cell' "$work"/*.lib | grep -oE 'cell \(\w+\)' | sed 's/cell (\(.*\))/\1/' | sort -u)
for cell in $icg_cells; do
  if grep -q "^module $cell(" "$out.tmp"; then
    echo "cell models: FAIL, $cell already has a model"
    exit 1
  fi
  cat >> "$out.tmp" <<VERILOG

module $cell(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  vcu_icg_cell u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
VERILOG
done
icg_count=$(echo "$icg_cells" | wc -w)
if [ "$modules" -lt 500 ] || [ "$icg_count" -lt 4 ]; then
  echo "cell models: FAIL, only $modules cell models and $icg_count clock gates"
  exit 1
fi
mv "$out.tmp" "$out"
echo "cell models: $modules cells and $icg_count clock gates in $out"
