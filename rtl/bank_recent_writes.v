module bank_recent_writes #(
    parameter ENTRIES = 4
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  flush,
    input  wire                  push,
    input  wire [7:0]            push_set,
    input  wire [11:0]           push_tag,
    output wire [ENTRIES-1:0]    recent_valid,
    output wire [8*ENTRIES-1:0]  recent_set,
    output wire [12*ENTRIES-1:0] recent_tag
);

reg [ENTRIES-1:0]    valid_q;
reg [8*ENTRIES-1:0]  set_q;
reg [12*ENTRIES-1:0] tag_q;
wire                 gated_clk;

// newest in entry 0
// a flush wins over a push in the same cycle, since it also clears that write's valid bit
always @(posedge clk) begin
    if (reset || flush) begin
        valid_q <= {ENTRIES{1'b0}};
    end else if (push) begin
        valid_q <= {valid_q[ENTRIES-2:0], 1'b1};
    end
end

clock_gate u_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
);

always @(posedge gated_clk) begin
    set_q <= {set_q[8*ENTRIES-9:0], push_set};
    tag_q <= {tag_q[12*ENTRIES-13:0], push_tag};
end

assign recent_valid = valid_q;
assign recent_set   = set_q;
assign recent_tag   = tag_q;

endmodule
