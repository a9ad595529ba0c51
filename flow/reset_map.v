// Synchronous resets, mapped ahead of logic optimization.
//
// Each flop with a synchronous reset or set becomes a plain flop behind one
// kit gate that forces its D input while the reset is active. The gate is a
// kit cell, so logic optimization sees it as a black box and cannot fold the
// reset into the next-state logic, where a four-state simulation of the
// netlist could not resolve it. The flop keeps the register's name.

(* techmap_celltype = "$_SDFF_PN0_" *)
module reset_map_pn0 (input C, input D, input R, output Q);
    wire d_reset;
    AND2x2_ASAP7_75t_L reset_gate (.A(D), .B(R), .Y(d_reset));
    \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(d_reset), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PP0_" *)
module reset_map_pp0 (input C, input D, input R, output Q);
    wire d_reset, r_n;
    \$_NOT_ reset_invert (.A(R), .Y(r_n));
    AND2x2_ASAP7_75t_L reset_gate (.A(D), .B(r_n), .Y(d_reset));
    \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(d_reset), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PN1_" *)
module reset_map_pn1 (input C, input D, input R, output Q);
    wire d_reset, r_n;
    \$_NOT_ reset_invert (.A(R), .Y(r_n));
    OR2x2_ASAP7_75t_L reset_gate (.A(D), .B(r_n), .Y(d_reset));
    \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(d_reset), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PP1_" *)
module reset_map_pp1 (input C, input D, input R, output Q);
    wire d_reset;
    OR2x2_ASAP7_75t_L reset_gate (.A(D), .B(R), .Y(d_reset));
    \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(d_reset), .Q(Q));
endmodule
