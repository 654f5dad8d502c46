module hist_chain (
    input  wire       clk,
    input  wire       reset,
    input  wire       next_valid,
    input  wire [5:0] next_tag,
    input  wire       next_write_valid,
    input  wire       next_write_restart,
    input  wire [8:0] next_write_pointer,
    input  wire       group_valid,
    input  wire [5:0] group_tag,
    input  wire [2:0] group_count,
    input  wire [8:0] checkpoint_pointer,
    input  wire       write_valid,
    input  wire [5:0] write_tag,
    input  wire       write_restart,
    input  wire       flush,
    output wire       next_live,
    output wire       next_store,
    output reg        chained,
    output wire [8:0] start_pointer,
    output wire [8:0] end_pointer
);

reg       chain_valid;
reg       restart_pending;
reg [5:0] held_tag;
reg [8:0] held_pointer;
reg [5:0] rebuilt_recent;

assign start_pointer = chained ? held_pointer : checkpoint_pointer;
assign end_pointer   = start_pointer + {6'd0, group_count};

// the group goes first, then the checkpoint write, then the flush
wire [5:0] tag_after     = group_valid ? group_tag : held_tag;
wire       write_kill    = write_valid & (write_tag == tag_after);
wire       valid_after   = (chain_valid | group_valid) & ~write_kill & ~flush;
wire       restart_clear = write_valid & write_restart;
wire       pending_after = ((restart_pending | group_valid) & ~restart_clear) | flush;

// Groups rebuilt in the six cycles before this one, since the last back-end flush. A flush
// squashes the blocks of every group before it, and fetch does not restart after their histories.
always @(posedge clk) begin
    if (reset || flush) begin
        rebuilt_recent <= 6'd0;
    end else begin
        rebuilt_recent <= {rebuilt_recent[4:0], group_valid};
    end
end

always @(posedge clk) begin
    if (reset) begin
        chain_valid     <= 1'b0;
        restart_pending <= 1'b0;
    end else begin
        chain_valid     <= valid_after;
        restart_pending <= pending_after;
    end
end

always @(posedge clk) begin
    if (group_valid) begin
        held_tag     <= group_tag;
        held_pointer <= end_pointer;
    end
end

// Decide one cycle early for the next group and checkpoint write, against the
// state this cycle leaves, so the pointer select waits for no compare. Until a
// marked checkpoint write, only the held block goes on, and a group that goes
// on leaves the flag set for the write behind it.
wire next_chained = next_valid & valid_after & (next_tag == tag_after);

assign next_live = next_chained | (next_valid & ~pending_after);

// A marked write answers a history that fetch saw before the write, so it answers none of
// the groups rebuilt in the eight cycles up to its own (the next group, this cycle's and the
// six before). Nor does it answer the newest history of a held chain unless it carries that
// history's pointer. Either way a later group has superseded the history it answers, and the
// write is dropped whole. This cycle's group is in that window, so the held pointer compared
// is the register's.
wire in_flight  = next_live | (~flush & (group_valid | (|rebuilt_recent)));
wire superseded = in_flight | (pending_after & valid_after & (held_pointer != next_write_pointer));

assign next_store = next_write_valid & (next_write_restart ? ~superseded : ~(pending_after | next_valid));

always @(posedge clk) begin
    if (reset) begin
        chained <= 1'b0;
    end else begin
        chained <= next_chained;
    end
end

endmodule
