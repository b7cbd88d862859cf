#!/usr/bin/env bash
# SLVT share over the limit

set -euo pipefail
cd "$(dirname "$0")/.."

work=build/checks/demo_vt
mkdir -p "$work"

# Write ten logic cells, four of them SLVT
cat > "$work/slvt_heavy.v" <<'EOF'
module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;

 wire [9:0] n;

 TAPCELL_ASAP7_75t_L tap_0 ();
 fakeram_256x64 ram_0 (.clk(a));
 INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));
 INVx1_ASAP7_75t_SL u_1 (.A(n[0]), .Y(n[1]));
 NAND2x1_ASAP7_75t_SL u_2 (.A(n[1]), .B(b), .Y(n[2]));
 NOR2x1_ASAP7_75t_SL u_3 (.A(n[2]), .B(b), .Y(n[3]));
 INVx1_ASAP7_75t_R u_4 (.A(n[3]), .Y(n[4]));
 INVx1_ASAP7_75t_R u_5 (.A(n[4]), .Y(n[5]));
 BUFx2_ASAP7_75t_R u_6 (.A(n[5]), .Y(n[6]));
 BUFx2_ASAP7_75t_R u_7 (.A(n[6]), .Y(n[7]));
 BUFx2_ASAP7_75t_L u_8 (.A(n[7]), .Y(n[8]));
 BUFx2_ASAP7_75t_L u_9 (.A(n[8]), .Y(y));
endmodule
EOF

echo "vt_share_over: counting a netlist with 4 SLVT cells of 10"
if scripts/vt_share.py "$work/slvt_heavy.v" --top slvt_heavy > "$work/check.log"; then
  cat "$work/check.log"
  echo "vt_share_over: FAIL, the share over the limit was not found"
  exit 1
fi
cat "$work/check.log"
if ! grep -q "^VT SHARE FAIL: SLVT is 40.0% of 10 cells" "$work/check.log"; then
  echo "vt_share_over: FAIL, the check stopped for another reason"
  exit 1
fi
echo "vt_share_over: PASS, the SLVT check fails at 40%"
