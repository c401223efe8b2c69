// Clock gate built on the kit's latch-based gating cell.
module cell_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,   // opens the gate during scan shift
    output logic gclk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gclk)
    );

endmodule
