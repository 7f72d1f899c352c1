// Stream event numbers and advance limits

module karst_event_order (
    input  logic       clk,
    input  logic       core_rst_n,
    input  logic       axi_rst_n,
    input  logic       trk_accept,
    input  logic [3:0] trk_event,
    input  logic       hit_move,
    input  logic [3:0] hit_event,
    input  logic [6:0] writer_event,
    input  logic       writer_event_valid,
    output logic [6:0] trk_number,
    output logic [6:0] hit_number,
    output logic [6:0] order_reference,
    output logic       order_reference_valid,
    output logic       track_stall,
    output logic       hit_stall
);

    localparam logic signed [6:0] TRACK_LEAD_LIMIT = 7'sd6;
    localparam logic signed [6:0] HIT_LEAD_LIMIT = 7'sd11;

    // Register the reset of both domains
    // Only a reset of both domains clears the stream positions. The AXI reset is taken as
    // its synchronizer gives it, on a path from axi_clk that is timed like the others, and
    // the register keeps the reset pins' test-mode paths short.
    logic stream_clear;

    always_ff @(posedge clk) begin
        stream_clear <= !core_rst_n && !axi_rst_n;
    end

    // Positions of both streams
    // These registers have no core reset, so that the numbering goes on across a core reset
    // alone. Until a stream has its first transfer after a clear, its position holds the
    // other stream's first number. A hit is numbered as it leaves the hit writer's input
    // register, off the port's path.
    logic       track_known;
    logic       hit_known;
    logic [6:0] track_position;
    logic [6:0] hit_position;

    // Number an event from a position
    // The low bits are the port's event, so only the top three bits are worked out. A stream
    // with a position steps 0 to 15 events forward, and a stream's first transfer takes the
    // number nearest the other stream's first number, within -8 to 7 of it.
    function automatic logic [6:0] number_at(input logic [3:0] port_event, input logic [6:0] position,
                                             input logic forward);
        logic signed [4:0] offset;
        logic [2:0]        upper;
        offset = $signed({1'b0, port_event}) - $signed({1'b0, position[3:0]});
        if (forward) begin
            upper = position[6:4] + {2'b00, offset < 0};
        end else if (offset > 5'sd7) begin
            upper = position[6:4] - 3'd1;
        end else if (offset < -5'sd8) begin
            upper = position[6:4] + 3'd1;
        end else begin
            upper = position[6:4];
        end
        return {upper, port_event};
    endfunction

    // Keep the number of the first hit after a core reset
    // Until the writer reports its first event, W holds at this number. The hit position
    // moves on as later hits leave the input register, while the first event can still wait
    // at the writer's head, so a track of that event would look older than W and be dropped.
    logic       first_hit_seen;
    logic [6:0] first_hit_number;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            first_hit_seen <= 1'b0;
        end else if (hit_move) begin
            first_hit_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (hit_move && !first_hit_seen) begin
            first_hit_number <= hit_number;
        end
    end

    // Reference of both limits and of the head rule
    always_comb begin
        if (writer_event_valid) begin
            order_reference = writer_event;
        end else if (first_hit_seen) begin
            order_reference = first_hit_number;
        end else begin
            order_reference = hit_position;
        end
    end

    assign order_reference_valid = writer_event_valid || track_known || hit_known;

    // Number a hit
    always_comb begin
        if (hit_known || track_known) begin
            hit_number = number_at(hit_event, hit_position, hit_known);
        end else begin
            hit_number = {3'd0, hit_event};
        end
    end

    // Tables for every track event
    // The port's event only selects from values made from registers, because it arrives
    // late in the cycle. A first track that meets the first hit takes its number from it.
    logic [6:0]  track_numbers [16];
    logic [15:0] track_stalls;

    always_comb begin
        for (int port_event = 0; port_event < 16; port_event++) begin
            if (track_known || hit_known) begin
                track_numbers[port_event] = number_at(4'(port_event), track_position, track_known);
            end else if (hit_move) begin
                track_numbers[port_event] = number_at(4'(port_event), {3'd0, hit_event}, 1'b0);
            end else begin
                track_numbers[port_event] = {3'd0, 4'(port_event)};
            end
            track_stalls[port_event] = order_reference_valid
                && ($signed(track_numbers[port_event] - order_reference) >= TRACK_LEAD_LIMIT);
        end
    end

    assign trk_number = track_numbers[trk_event];

    // Keep the positions
    always_ff @(posedge clk) begin
        if (stream_clear) begin
            track_known <= 1'b0;
            hit_known <= 1'b0;
            track_position <= 7'd0;
            hit_position <= 7'd0;
        end else begin
            if (trk_accept) begin
                track_known <= 1'b1;
                track_position <= trk_number;
            end else if (hit_move && !track_known && !hit_known) begin
                track_position <= hit_number;
            end
            if (hit_move) begin
                hit_known <= 1'b1;
                hit_position <= hit_number;
            end else if (trk_accept && !track_known && !hit_known) begin
                hit_position <= trk_number;
            end
        end
    end

    // Advance limits
    // The track transfer of this cycle is counted, since trk_ready is registered. The hit
    // limit works from the numbered hits alone, so up to two more hits can enter before
    // hit_ready falls.
    logic track_held;

    assign track_held = track_known && ($signed(track_position - order_reference) >= TRACK_LEAD_LIMIT);
    assign track_stall = trk_accept ? track_stalls[trk_event] : track_held;
    assign hit_stall = hit_known && ($signed(hit_position - track_position) >= HIT_LEAD_LIMIT);

`ifndef SYNTHESIS
    // Check that W never moves back
    // The check starts once the hit position is known. The first hit after a reset of both
    // domains can be numbered below the first track, which W held until then.
    logic       reset_seen = 1'b0;
    logic [6:0] reference_before;
    logic       reference_armed;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        reference_before <= order_reference;
        reference_armed <= hit_known && !stream_clear;
    end

    a_reference_forward: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !$sampled(reset_seen)) (reference_armed && hit_known) |-> ($signed(order_reference - reference_before) >= 0));
`endif

endmodule
