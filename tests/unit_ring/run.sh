#!/bin/bash
# Scratch unit tests of the ring-side modules; output under build/rtl_ring
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rtl_ring
mkdir -p "$out"
rtl=$root/rtl
run() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$name" -Mdir "$out/obj_$name" -o "$name" "$@" > "$out/$name.build.log" 2>&1 || { grep -m 20 -i "error" "$out/$name.build.log"; exit 1; }
  "$out/obj_$name/$name" | tee "$out/$name.log" | tail -n 20
  grep -v '^- ' "$out/$name.log" | tail -n 1 | grep -q "BENCH PASS"
}
# behavioural kit cells for the whole block, as the top-level testbench uses
kit_cells() {
  cat > "$out/kit_cells.v" <<'CELLS'
module INVx1_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module BUFx4_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule
module AND2x2_ASAP7_75t_R (input A, input B, output Y);
  assign Y = A & B;
endmodule
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELLS
}
block_rtl() {
  python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], os.path.basename(f)) for f in json.load(open(sys.argv[1]))["files"]))' "$root/design.json" "$rtl"
}
for test in ${TESTS:-tb_test_clocks tb_ring_node tb_regs tb_mbist tb_power_up}; do
  case $test in
    tb_test_clocks) run tb_test_clocks "$root/tests/unit_ring/tb_test_clocks.sv" $rtl/amc_test_clocks.v $rtl/amc_sync.v $rtl/amc_reset_sync.v ;;
    tb_ring_node) run tb_ring_node "$root/tests/unit_ring/tb_ring_node.sv" $rtl/amc_ring_node.v $rtl/amc_sync.v ;;
    tb_regs) run tb_regs "$root/tests/unit_ring/tb_regs.sv" $rtl/amc_ring_node.v $rtl/amc_regs.v $rtl/amc_sync.v $rtl/amc_reset_sync.v ;;
    tb_mbist) run tb_mbist $root/tb/models/amc_sram_pkg.sv $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram_256x128.v "$root/tests/unit_ring/tb_mbist.sv" $rtl/amc_mbist.v ;;
    tb_power_up) kit_cells; run tb_power_up "$out/kit_cells.v" $root/tb/models/amc_sram_pkg.sv $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram_256x128.v "$root/tests/unit_ring/tb_power_up.sv" $(block_rtl) ;;
  esac
done
