module top_fold (
    input  wire [44:1] pc,
    output wire [21:0] fold
);

assign fold[9:0] = pc[10:1] ^ pc[20:11];
assign fold[21:10] = pc[32:21] ^ pc[44:33];

endmodule
