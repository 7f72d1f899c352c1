// Stream event numbers and advance limits

module karst_event_order (
    input  logic       clk,
    input  logic       stream_clear,
    input  logic       trk_accept,
    input  logic [3:0] trk_event,
    input  logic       hit_accept,
    input  logic [3:0] hit_event,
    input  logic [5:0] writer_event,
    input  logic       writer_event_valid,
    output logic [5:0] trk_number,
    output logic [5:0] hit_number,
    output logic       track_stall,
    output logic       hit_stall
);

    localparam logic signed [5:0] TRACK_LEAD_LIMIT = 6'sd6;
    localparam logic signed [5:0] HIT_LEAD_LIMIT = 6'sd11;

    // Positions of both streams
    // These registers have no core reset, so that the numbering goes on across a core reset
    // alone. Only a reset of both domains clears them.
    logic       track_known;
    logic       hit_known;
    logic [5:0] track_position;
    logic [5:0] hit_position;

    logic [3:0] track_step;
    logic [3:0] hit_step;
    logic [3:0] hit_from_track;

    // Number the track of this cycle
    assign track_step = trk_event - track_position[3:0];

    always_comb begin
        if (track_known) begin
            trk_number = track_position + {2'b00, track_step};
        end else if (hit_known) begin
            trk_number = track_position + {{2{track_step[3]}}, track_step};
        end else begin
            trk_number = {2'b00, trk_event};
        end
    end

    // Number the hit of this cycle
    // A first hit that meets the first track takes its number from that track.
    assign hit_step = hit_event - hit_position[3:0];
    assign hit_from_track = hit_event - trk_event;

    always_comb begin
        if (hit_known) begin
            hit_number = hit_position + {2'b00, hit_step};
        end else if (track_known) begin
            hit_number = hit_position + {{2{hit_step[3]}}, hit_step};
        end else if (trk_accept) begin
            hit_number = trk_number + {{2{hit_from_track[3]}}, hit_from_track};
        end else begin
            hit_number = {2'b00, hit_event};
        end
    end

    // Keep the positions
    // A stream without a position takes the other stream's first number, so that each
    // limit has a reference from the first transfer on.
    always_ff @(posedge clk) begin
        if (stream_clear) begin
            track_known <= 1'b0;
            hit_known <= 1'b0;
            track_position <= 6'd0;
            hit_position <= 6'd0;
        end else begin
            if (trk_accept) begin
                track_known <= 1'b1;
                track_position <= trk_number;
            end else if (hit_accept && !track_known && !hit_known) begin
                track_position <= hit_number;
            end
            if (hit_accept) begin
                hit_known <= 1'b1;
                hit_position <= hit_number;
            end else if (trk_accept && !track_known && !hit_known) begin
                hit_position <= trk_number;
            end
        end
    end

    // Track advance limit against the event being written
    // The transfer of this cycle is counted, since both readies are registered.
    logic       track_seen;
    logic [5:0] track_newest;
    logic [5:0] track_reference;
    logic [5:0] track_lead;

    assign track_seen = trk_accept || track_known;
    assign track_newest = trk_accept ? trk_number : track_position;

    always_comb begin
        if (writer_event_valid) begin
            track_reference = writer_event;
        end else if (track_known || hit_known) begin
            track_reference = hit_position;
        end else begin
            track_reference = trk_number;
        end
    end

    assign track_lead = track_newest - track_reference;
    assign track_stall = track_seen && ($signed(track_lead) >= TRACK_LEAD_LIMIT);

    // Hit advance limit against the newest track
    logic       hit_seen;
    logic [5:0] hit_newest;
    logic [5:0] hit_reference;
    logic [5:0] hit_lead;

    assign hit_seen = hit_accept || hit_known;
    assign hit_newest = hit_accept ? hit_number : hit_position;
    assign hit_reference = (track_known || hit_known) ? track_position : hit_number;
    assign hit_lead = hit_newest - hit_reference;
    assign hit_stall = hit_seen && ($signed(hit_lead) >= HIT_LEAD_LIMIT);

endmodule
