module hist_window (
    input  wire [151:0] coarse,
    input  wire [3:0]   offset,
    output wire [31:0]  outgoing
);

// the low pointer bits pick four of each table's 19 candidates
genvar k;
generate
    for (k = 0; k < 8; k = k + 1) begin : window_table
        assign outgoing[4*k +: 4] = coarse[19*k + offset +: 4];
    end
endgenerate

endmodule
