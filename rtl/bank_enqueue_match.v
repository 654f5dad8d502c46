module bank_enqueue_match #(
    parameter DEPTH  = 16,
    parameter RECENT = 4
) (
    input  wire [3:0]           lane_mask,
    input  wire [31:0]          lane_set,
    input  wire [47:0]          lane_tag,
    input  wire [DEPTH-1:0]     queue_valid,
    input  wire [DEPTH-1:0]     queue_stale,
    input  wire [8*DEPTH-1:0]   queue_set,
    input  wire [12*DEPTH-1:0]  queue_tag,
    input  wire [RECENT-1:0]    recent_valid,
    input  wire [8*RECENT-1:0]  recent_set,
    input  wire [12*RECENT-1:0] recent_tag,
    output wire [3:0]           lane_enqueue,
    output wire [3:0]           lane_drop
);

localparam ENTRIES = DEPTH + RECENT;

// entries a lane can match, queue first
wire [ENTRIES-1:0]    entry_live = {recent_valid, queue_valid & ~queue_stale};
wire [8*ENTRIES-1:0]  entry_set  = {recent_set, queue_set};
wire [12*ENTRIES-1:0] entry_tag  = {recent_tag, queue_tag};

reg     [3:0] lane_match;
integer       lane;
integer       entry;

always @(*) begin
    lane_match = 4'b0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (entry_live[entry]
                && entry_set[8*entry +: 8] == lane_set[8*lane +: 8]
                && entry_tag[12*entry +: 12] == lane_tag[12*lane +: 12]) begin
                lane_match[lane] = 1'b1;
            end
        end
    end
end

assign lane_drop    = lane_mask & lane_match;
assign lane_enqueue = lane_mask & ~lane_match;

endmodule
