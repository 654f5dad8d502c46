module hist_loop #(
    parameter [71:0] LENGTHS = 72'd0
) (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         valid,
    input  wire         chained,
    input  wire [2:0]   count,
    input  wire [3:0]   dir,
    input  wire [3:0]   path,
    input  wire [31:0]  outgoing,
    input  wire [246:0] checkpoint,
    output reg  [246:0] held
);

wire [246:0] start = chained ? held : checkpoint;
wire [246:0] result;

// index fold and two tag folds a table
genvar k;
generate
    for (k = 0; k < 8; k = k + 1) begin : fold_table
        localparam LENGTH = LENGTHS[9*k +: 9];

        hist_fold #(
            .WIDTH(10),
            .SHIFT(LENGTH % 10)
        ) u_index (
            .start   (start[29*k +: 10]),
            .count   (count),
            .dir     (dir),
            .outgoing(outgoing[4*k +: 4]),
            .result  (result[29*k +: 10])
        );

        hist_fold #(
            .WIDTH(10),
            .SHIFT(LENGTH % 10)
        ) u_tag_a (
            .start   (start[29*k+10 +: 10]),
            .count   (count),
            .dir     (dir),
            .outgoing(outgoing[4*k +: 4]),
            .result  (result[29*k+10 +: 10])
        );

        hist_fold #(
            .WIDTH(9),
            .SHIFT(LENGTH % 9)
        ) u_tag_b (
            .start   (start[29*k+20 +: 9]),
            .count   (count),
            .dir     (dir),
            .outgoing(outgoing[4*k +: 4]),
            .result  (result[29*k+20 +: 9])
        );
    end
endgenerate

// path history
reg [14:0] path_insert;
integer step;

always @(*) begin
    path_insert = 15'd0;
    for (step = 0; step < 4; step = step + 1) begin
        if (step < count) begin
            path_insert = {path_insert[13:0], path[step]};
        end
    end
end

assign result[246:232] = (start[246:232] << count) | path_insert;

// held result
wire held_clk;

clock_gate u_held_gate (
    .clk        (clk),
    .enable     (valid),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
);

always @(posedge held_clk) begin
    held <= result;
end

endmodule
