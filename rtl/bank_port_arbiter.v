module bank_port_arbiter #(
    parameter WAIT_LIMIT = 8
) (
    input  wire clk,
    input  wire reset,
    input  wire lookup,
    input  wire head_valid,
    input  wire head_stale,
    input  wire high_water,
    output wire write,
    output wire read,
    output wire dequeue
);

reg [3:0] wait_q;

wire stale   = head_valid & head_stale;
wire current = head_valid & ~head_stale;
wire forced  = high_water | (wait_q >= WAIT_LIMIT);

// a stale head leaves without the port, and a write leaves the lookup a miss
assign write   = current & (~lookup | forced);
assign read    = lookup & ~write;
assign dequeue = stale | write;

// cycles the head has waited behind lookups
always @(posedge clk) begin
    if (reset || dequeue || !current) begin
        wait_q <= 4'd0;
    end else if (wait_q < WAIT_LIMIT) begin
        wait_q <= wait_q + 4'd1;
    end
end

endmodule
