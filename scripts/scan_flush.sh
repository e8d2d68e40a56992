#!/bin/bash
# ============================================================================
# scan_flush.sh
# Gate-level flush of the prase_ltm scan chains
# ============================================================================

# The argument names the database, the final one by default. With --netlist
# FILE ahead of it, that netlist is simulated against the database's chain map.
# With --scan-en-lead NS, scan_en rises NS whole ns ahead of the first shift
# edge instead of 10 ns, and a lead under 9.5 ns must fail the flush.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

netlist=
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      [ $# -ge 2 ] || fail "--netlist needs a file"
      netlist=$(realpath -ms "$2")
      shift 2
      ;;
    --scan-en-lead)
      [[ ${2:-} =~ ^[0-9]+$ ]] || fail "--scan-en-lead needs whole ns"
      plusargs+=(+scan_en_lead=$2)
      shift 2
      ;;
    *)
      break
      ;;
  esac
done
database=$(realpath -ms "${1:-$root/build/flow/final/prase_ltm.odb}")
cd "$root"
out=build/scan_flush

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "no database $database"
[ -d "$kit_models" ] || fail "no cell models in $kit_models"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"

mkdir -p "$out"
rm -f "$out"/prase_ltm.v "$out"/physical_cells.v "$out"/scan_chains.* "$out"/*.log "$out"/scan_flush.vvp
start=$SECONDS

# ----------------------------------------------------------------------------
# Netlist and chain map
# ----------------------------------------------------------------------------

SCAN_DB=$database SCAN_OUT=$out openroad -no_init -no_splash -threads 4 -exit scripts/scan_netlist.tcl \
  > "$out/netlist.log" 2>&1
status=$?
cat "$out/netlist.log"
[ $status -eq 0 ] || fail "no netlist or chain map from $database, see $out/netlist.log"
for file in prase_ltm.v physical_cells.v scan_chains.hex; do
  [ -s "$out/$file" ] || fail "openroad wrote no $out/$file"
done
spares=$(grep -m1 -E "^scan_netlist: (no spare cells found|[0-9]+ spare cells)" "$out/netlist.log") \
  || fail "no spare cell count in $out/netlist.log"
netlist=${netlist:-$out/prase_ltm.v}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only the R flavour, so each file is copied once for every
# flavour with the suffix renamed. Flop and latch outputs get 10 ps, because a
# zero-delay clock that passes a gate or buffer can otherwise let the next
# flop on the chain take the new value at the same edge.
rm -rf "$out/cells"
mkdir -p "$out/cells"
models=()
for file in "$kit_models"/asap7sc7p5t_*_RVT_*.v; do
  for flavour in R L SL; do
    copy=$out/cells/$(basename "$file" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' "$file" > "$copy" \
      || fail "cannot copy $file"
    models+=("$copy")
  done
done
[ ${#models[@]} -gt 0 ] || fail "no RVT models in $kit_models"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -s scan_flush_tb -o "$out/scan_flush.vvp" tb/scan_flush_tb.sv "${models[@]}" \
  "$out/physical_cells.v" tb/macros/fakeram7_256x256.sv tb/macros/fakeram_256x128.sv \
  tb/macros/fakeram7_64x28.sv "$netlist" > "$out/iverilog.log" 2>&1 \
  || { tail -20 "$out/iverilog.log"; fail "iverilog could not build, see $out/iverilog.log"; }

vvp -n "$out/scan_flush.vvp" +chains="$out/scan_chains.hex" "${plusargs[@]}" > "$out/sim.log" 2>&1
grep -v "^SCAN FLUSH" "$out/sim.log"
echo "netlist $netlist, $((SECONDS - start)) s"

grep -q "^SCAN FLUSH FAIL" "$out/sim.log" && fail "$(grep -m1 '^SCAN FLUSH FAIL' "$out/sim.log" | cut -d' ' -f4-)"
grep -q "^SCAN FLUSH PASS" "$out/sim.log" || fail "simulation ended without a verdict"
echo "${spares#scan_netlist: }"
echo "SCAN FLUSH PASS"
