module top_intake (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         reset_n,

    input  wire         dec_valid,
    input  wire [3:0]   dec_lane_valid,
    input  wire [187:0] dec_pc,
    input  wire [187:0] dec_target,
    input  wire [11:0]  dec_type,
    input  wire [3:0]   dec_dir,
    input  wire [5:0]   dec_tag,
    output wire         dec_ready,
    input  wire         be_flush_valid,

    output wire         hist_dec_valid,
    output wire [3:0]   hist_dec_lane_valid,
    output wire [3:0]   hist_dec_dir,
    output wire [3:0]   hist_dec_path,
    output wire [5:0]   hist_dec_tag,
    output wire         hist_flush,

    output wire         head_valid,
    output wire         head_config,
    output wire [3:0]   head_mask,
    output wire [87:0]  head_fold,
    output wire [11:0]  head_type,
    output wire [187:0] head_target,
    input  wire         pop
);

localparam INTAKE_DEPTH = 4;
localparam ENTRY_BITS = 293;
localparam COUNT_BITS = $clog2(INTAKE_DEPTH + 1);
localparam SLOT_BITS = $clog2(INTAKE_DEPTH);
localparam FIELD_BITS = 93;
localparam PAYLOAD_BITS = 200;

// port registers
reg         ready_q;
reg         group_valid;
reg [3:0]   group_lane_valid;
reg [175:0] group_pc;
reg [187:0] group_target;
reg [11:0]  group_type;
reg [3:0]   group_dir;
reg [5:0]   group_tag;
reg         flush_valid;

assign dec_ready = ready_q & reset_n;

wire accept = dec_valid & dec_ready;

always @(posedge clk) begin
    if (!reset_n) begin
        group_valid <= 1'b0;
        flush_valid <= 1'b0;
    end else begin
        group_valid <= accept;
        flush_valid <= be_flush_valid;
    end
end

// pc bits 47:45 take no part in the hash, so they are not kept
genvar i;
generate
    for (i = 0; i < 4; i = i + 1) begin : lane_port
        always @(posedge clk)
            group_pc[44*i +: 44] <= dec_pc[47*i +: 44];
    end
endgenerate

always @(posedge clk) begin
    group_lane_valid <= dec_lane_valid;
    group_target <= dec_target;
    group_type <= dec_type;
    group_dir <= dec_dir;
    group_tag <= dec_tag;
end

// group decode
wire       group_config = group_lane_valid[0] & (group_type[2:0] == 3'b111);
wire [3:0] history_lane;
wire [3:0] candidate;
wire [87:0] lane_fold;

generate
    for (i = 0; i < 4; i = i + 1) begin : lane_decode
        assign history_lane[i] = group_lane_valid[i] & (group_type[3*i +: 3] != 3'b111) & ~group_config;
        assign candidate[i] = history_lane[i] & group_dir[i];
        assign hist_dec_path[i] = ^group_pc[44*i +: 8];

        top_fold u_fold (
            .pc  (group_pc[44*i +: 44]),
            .fold(lane_fold[22*i +: 22])
        );
    end
endgenerate

// history partition, one cycle after acceptance
assign hist_dec_valid = group_valid & ~group_config;
assign hist_dec_lane_valid = history_lane;
assign hist_dec_dir = group_dir;
assign hist_dec_tag = group_tag;
assign hist_flush = flush_valid | (group_valid & group_config & (group_target[0] | group_target[3]));

// duplicates within the group
// the key is common to the group, so equal folds mean equal set index and tag
wire same_01 = lane_fold[21:0] == lane_fold[43:22];
wire same_02 = lane_fold[21:0] == lane_fold[65:44];
wire same_03 = lane_fold[21:0] == lane_fold[87:66];
wire same_12 = lane_fold[43:22] == lane_fold[65:44];
wire same_13 = lane_fold[43:22] == lane_fold[87:66];
wire same_23 = lane_fold[65:44] == lane_fold[87:66];

wire [3:0] duplicate;
assign duplicate[0] = 1'b0;
assign duplicate[1] = candidate[0] & same_01;
assign duplicate[2] = (candidate[0] & same_02) | (candidate[1] & same_12);
assign duplicate[3] = (candidate[0] & same_03) | (candidate[1] & same_13) | (candidate[2] & same_23);

// a configuration packet carries its key value in the lane 0 fold field
wire [21:0] slot_fold = group_config ? group_pc[21:0] : lane_fold[21:0];

wire [ENTRY_BITS-1:0] write_entry = {group_config, candidate & ~duplicate, lane_fold[87:22], slot_fold, group_type, group_target};

// intake fifo
// the filter fields and the payload have separate read pointers to keep the select
// fanout off the head cycle path
reg [INTAKE_DEPTH-1:0] write_slot;
reg [INTAKE_DEPTH-1:0] read_slot;
reg [SLOT_BITS-1:0]    read_index;
reg [COUNT_BITS-1:0]   count;

wire [INTAKE_DEPTH*ENTRY_BITS-1:0] slot_data;

genvar k;
generate
    for (k = 0; k < INTAKE_DEPTH; k = k + 1) begin : slot
        wire                  slot_clk;
        reg  [ENTRY_BITS-1:0] entry;

        clock_gate u_gate (
            .clk        (clk),
            .enable     (group_valid & write_slot[k]),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        always @(posedge slot_clk)
            entry <= write_entry;

        assign slot_data[k*ENTRY_BITS +: ENTRY_BITS] = entry;
    end
endgenerate

reg [FIELD_BITS-1:0] head_field;
integer n;

always @* begin
    head_field = {FIELD_BITS{1'b0}};
    for (n = 0; n < INTAKE_DEPTH; n = n + 1)
        head_field = head_field | (slot_data[n*ENTRY_BITS+PAYLOAD_BITS +: FIELD_BITS] & {FIELD_BITS{read_slot[n]}});
end

wire [PAYLOAD_BITS-1:0] head_payload = slot_data[read_index*ENTRY_BITS +: PAYLOAD_BITS];

assign head_valid = count != {COUNT_BITS{1'b0}};
assign head_config = head_field[92];
assign head_mask = head_field[91:88];
assign head_fold = head_field[87:0];
assign head_type = head_payload[199:188];
assign head_target = head_payload[187:0];

// both outcomes are ready before pop settles
wire [COUNT_BITS-1:0] count_hold = count + {{(COUNT_BITS-1){1'b0}}, group_valid};
wire [COUNT_BITS-1:0] count_pop = count_hold - {{(COUNT_BITS-1){1'b0}}, 1'b1};
wire                  ready_hold = count_hold + accept < INTAKE_DEPTH;
wire                  ready_pop = count_pop + accept < INTAKE_DEPTH;

always @(posedge clk) begin
    if (!reset_n) begin
        write_slot <= {{(INTAKE_DEPTH-1){1'b0}}, 1'b1};
        read_slot <= {{(INTAKE_DEPTH-1){1'b0}}, 1'b1};
        read_index <= {SLOT_BITS{1'b0}};
        count <= {COUNT_BITS{1'b0}};
        ready_q <= 1'b0;
    end else begin
        if (group_valid)
            write_slot <= {write_slot[INTAKE_DEPTH-2:0], write_slot[INTAKE_DEPTH-1]};
        if (pop) begin
            read_slot <= {read_slot[INTAKE_DEPTH-2:0], read_slot[INTAKE_DEPTH-1]};
            read_index <= read_index + {{(SLOT_BITS-1){1'b0}}, 1'b1};
        end
        count <= pop ? count_pop : count_hold;
        ready_q <= pop ? ready_pop : ready_hold;
    end
end

endmodule
