// ----------------------------------------------------------------------------
// ring_node.sv : register ring node and ring side of requests
// ----------------------------------------------------------------------------
module ring_node
    import einj_pkg::*;
(
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        ring_handshake_rst,
    input  logic [2:0]  ring_node_id,

    // ring bytes
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // request to the core domain
    output logic        request_toggle,
    output logic [15:0] request_address,
    output logic [31:0] request_wdata,
    output logic        request_write,

    // response from the core domain
    input  logic        response_toggle,
    input  logic [31:0] response_rdata,
    input  logic [1:0]  response_status
);

    localparam int         DELAY_CYCLES  = 12;
    localparam int         LAST_STAGE    = DELAY_CYCLES - 1;
    localparam logic [3:0] FRAME_BYTES   = 4'd8;
    localparam logic [3:0] RUN_BLOCKED   = 4'd9;
    localparam logic [3:0] COMMAND_READ  = 4'd1;
    localparam logic [3:0] COMMAND_WRITE = 4'd2;
    localparam logic [2:0] REPLY_BYTE    = 3'd3;
    localparam logic [2:0] STATUS_BYTE   = 3'd7;

    typedef enum logic [2:0] {
        TRACK_IDLE,
        TRACK_WAIT,
        TRACK_DONE,
        TRACK_TIMEOUT,
        TRACK_IN_RESET
    } track_t;

    logic [7:0]  line_data [1:LAST_STAGE];
    logic        input_valid_q;
    logic [3:0]  run_length;
    logic        frame_end;
    logic [3:0]  frame_command;
    logic        frame_mine;
    logic [2:0]  forward_count;
    logic        valid_9;
    logic        valid_10;
    logic        valid_11;
    logic [2:0]  out_index;

    logic        response_sync;
    logic        request_pending;
    logic        raise;
    logic        answer;

    track_t      track;
    track_t      track_now;
    logic        track_read;
    logic        reply_start;
    logic        reply_data_now;
    logic        reply_data;
    logic        reply_active;
    logic [2:0]  reply_code_now;
    logic [2:0]  reply_code;
    logic [7:0]  answer_byte;
    logic [7:0]  out_byte;

    // ========================================================================
    // Delay line
    // ========================================================================

    // Bytes shift without reset. Only stages 9 to 11 and the output carry a
    // valid bit, and it is set for the bytes of accepted frames alone.
    always_ff @(posedge ring_clk) begin
        line_data[1]  <= ring_in_data;
        input_valid_q <= ring_in_valid;
        for (int stage = 2; stage <= LAST_STAGE; stage++) begin
            line_data[stage] <= line_data[stage - 1];
        end
    end

    // ========================================================================
    // Frame recognition
    // ========================================================================

    // Run length at the pins. A run that passes eight bytes, or that was
    // already going when the reset ended, stays blocked until valid is low.
    // input_valid_q has no reset, so a run that starts in the first cycle
    // after the reset is still counted.
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            run_length <= RUN_BLOCKED;
        end else if (!ring_in_valid) begin
            run_length <= '0;
        end else if (!input_valid_q) begin
            run_length <= 4'd1;
        end else if (run_length != RUN_BLOCKED) begin
            run_length <= run_length + 4'd1;
        end
    end

    // Byte 0 is in stage 8 while the idle cycle after byte 7 is at the pins.
    assign frame_end     = !ring_in_valid && run_length == FRAME_BYTES;
    assign frame_command = line_data[8][7:4];
    assign frame_mine    = frame_end
                        && line_data[8][2:0] == ring_node_id
                        && (frame_command == COMMAND_READ || frame_command == COMMAND_WRITE);

    // Valid bits for the eight bytes of an accepted frame
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            forward_count  <= '0;
            valid_9        <= 1'b0;
            valid_10       <= 1'b0;
            valid_11       <= 1'b0;
            ring_out_valid <= 1'b0;
        end else begin
            if (frame_end) begin
                forward_count <= 3'd7;
            end else if (forward_count != '0) begin
                forward_count <= forward_count - 3'd1;
            end
            valid_9        <= frame_end || forward_count != '0;
            valid_10       <= valid_9;
            valid_11       <= valid_10;
            ring_out_valid <= valid_11;
        end
    end

    // Byte number within the frame at stage 11
    always_ff @(posedge ring_clk) begin
        if (ring_rst || !valid_11) begin
            out_index <= '0;
        end else begin
            out_index <= out_index + 3'd1;
        end
    end

    // ========================================================================
    // Request handshake
    // ========================================================================

    sync_bit u_response_sync (
        .clk (ring_clk),
        .d   (response_toggle),
        .q   (response_sync)
    );

    // A core reset blocks new requests but leaves an open one to its answer,
    // which the core domain gives in reset if it has not performed it.
    assign raise  = frame_mine && !request_pending && !ring_handshake_rst;
    assign answer = request_pending && response_sync == request_toggle;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            request_toggle  <= 1'b0;
            request_pending <= 1'b0;
        end else if (raise) begin
            request_toggle  <= !request_toggle;
            request_pending <= 1'b1;
        end else if (answer) begin
            request_pending <= 1'b0;
        end
    end

    // Held until the next request, which is raised only after the answer
    always_ff @(posedge ring_clk) begin
        if (raise) begin
            request_address <= {line_data[7], line_data[6]};
            request_wdata   <= {line_data[5], line_data[4], line_data[3], line_data[2]};
            request_write   <= frame_command == COMMAND_WRITE;
        end
    end

    // ========================================================================
    // Frame outcome
    // ========================================================================

    // An answer counts in the cycle in which it is seen, so one that arrives
    // while byte 3 is at stage 11 is still in time.
    always_comb begin
        track_now = track;
        if (track == TRACK_WAIT && answer) begin
            track_now = TRACK_DONE;
        end
    end

    // The outcome is fixed when byte 3 of the frame reaches stage 11. A
    // request still open then gives TIMEOUT and stays open, and a frame for
    // this node that finds one open gets TIMEOUT without a request.
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            track <= TRACK_IDLE;
        end else if (frame_mine) begin
            if (ring_handshake_rst) begin
                track <= TRACK_IN_RESET;
            end else if (request_pending) begin
                track <= TRACK_TIMEOUT;
            end else begin
                track <= TRACK_WAIT;
            end
        end else if (reply_start) begin
            track <= TRACK_IDLE;
        end else begin
            track <= track_now;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (frame_mine) begin
            track_read <= frame_command == COMMAND_READ;
        end
    end

    assign reply_start    = valid_11 && out_index == REPLY_BYTE;
    assign reply_data_now = reply_start
                          ? track_now == TRACK_DONE && track_read && response_status == STATUS_OK[1:0]
                          : reply_data;

    always_comb begin
        unique case (track_now)
            TRACK_DONE:     reply_code_now = response_status == RESPONSE_DROPPED
                                           ? STATUS_IN_RESET[2:0]
                                           : {1'b0, response_status};
            TRACK_IN_RESET: reply_code_now = STATUS_IN_RESET[2:0];
            default:        reply_code_now = STATUS_TIMEOUT[2:0];
        endcase
    end

    // Loaded for every forwarded frame before its bytes 4 to 7
    always_ff @(posedge ring_clk) begin
        if (reply_start) begin
            reply_active <= track_now != TRACK_IDLE;
            reply_data   <= reply_data_now;
            reply_code   <= reply_code_now;
        end
    end

    // ========================================================================
    // Output
    // ========================================================================

    // The core holds its response words until the next request. That is
    // raised at the earliest by the edge that loads byte 6 of this frame, so
    // the words are read here without a copy.
    always_comb begin
        unique case (out_index)
            3'd3:    answer_byte = response_rdata[31:24];
            3'd4:    answer_byte = response_rdata[23:16];
            3'd5:    answer_byte = response_rdata[15:8];
            default: answer_byte = response_rdata[7:0];
        endcase
    end

    always_comb begin
        out_byte = line_data[LAST_STAGE];
        if (out_index == STATUS_BYTE) begin
            if (reply_active) begin
                out_byte = {5'b0, reply_code};
            end
        end else if (out_index >= REPLY_BYTE && reply_data_now) begin
            out_byte = answer_byte;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_rst || !valid_11) begin
            ring_out_data <= '0;
        end else begin
            ring_out_data <= out_byte;
        end
    end

endmodule
