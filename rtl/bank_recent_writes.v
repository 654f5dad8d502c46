module bank_recent_writes #(
    parameter ENTRIES  = 4,
    parameter LIFETIME = 32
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

localparam                AGE_BITS = $clog2(LIFETIME);
localparam [AGE_BITS-1:0] LAST     = LIFETIME - 1;

reg [ENTRIES-1:0]          valid_q;
reg [AGE_BITS*ENTRIES-1:0] left_q;
reg [8*ENTRIES-1:0]        set_q;
reg [12*ENTRIES-1:0]       tag_q;
wire                       gated_clk;

// An entry counts in the LIFETIME cycles after its write: left_q holds the cycles that remain
// after the current one, and the entry leaves the record at the end of the cycle in which it
// reaches 0. The record is there for a report of the branch made from a lookup that missed
// before the write, and the bound is the interface specification's.
wire [ENTRIES-1:0]          left_zero;
wire [AGE_BITS*ENTRIES-1:0] left_next;
wire [ENTRIES-1:0]          live;

genvar entry;
generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_age
        assign left_zero[entry] = left_q[AGE_BITS*entry +: AGE_BITS] == {AGE_BITS{1'b0}};
        assign left_next[AGE_BITS*entry +: AGE_BITS] = left_q[AGE_BITS*entry +: AGE_BITS] - {{AGE_BITS-1{1'b0}}, ~left_zero[entry]};
    end
endgenerate

assign live = valid_q & ~left_zero;

// newest in entry 0
// a flush wins over a push in the same cycle, since it also clears that write's valid bit
always @(posedge clk) begin
    if (reset || flush) begin
        valid_q <= {ENTRIES{1'b0}};
    end else if (push) begin
        valid_q <= {live[ENTRIES-2:0], 1'b1};
    end else begin
        valid_q <= live;
    end
end

always @(posedge clk) begin
    if (push) begin
        left_q <= {left_next[AGE_BITS*(ENTRIES-1)-1:0], LAST};
    end else begin
        left_q <= left_next;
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
