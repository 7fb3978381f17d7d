// Section control of a lane
//
// Takes one section at a time from the bit reader. A global section waits for
// the setup unit to finish the tables and is then decoded as stream 0, and a
// group section waits until lane 0 has finished stream 0. A stream runs
// through its header, channel list, symbol decoder start, the sample loop and
// the final state check, and then sends its stream-end beat. Any fault stops
// the stream where it is found. The fault is reported once, the end beat
// carries its reason, and the rest of the section is skipped like a decoded
// section's padding.
module edec_lane_control (
  input  logic        clk,
  input  logic        rst,

  // pass
  input  logic        pass_start,
  input  logic        tables_ready,
  input  logic        setup_failed,
  input  logic [7:0]  setup_reason,
  input  logic        global_done_in,
  input  logic        pass_failed,
  output logic        global_done,
  output logic        global_failed,

  // bit reader
  input  logic        sec_active,
  input  logic [3:0]  sec_kind,
  input  logic [15:0] sec_group,
  input  logic        overrun,
  output logic        skip,

  // header and channel list
  output logic        header_start,
  input  logic        header_done,
  input  logic        header_fault,
  input  logic [7:0]  header_reason,
  input  logic        use_global_tree,
  output logic        list_prepare,
  input  logic        list_ready,
  input  logic        no_channels,
  output logic        list_finish,
  input  logic        list_done,
  input  logic        list_fault,
  input  logic [7:0]  list_reason,
  input  logic        any_coded,
  output logic        global_stream,
  output logic [15:0] group,

  // symbol decoder commands
  output logic        command,
  output logic [1:0]  command_op,
  input  logic        sd_ready,
  input  logic        sd_done,
  input  logic        sd_flag,
  input  logic [7:0]  sd_reason,

  // sample loop and output
  output logic        begin_stream,
  output logic        stop,
  input  logic        loop_running,
  input  logic        loop_fault,
  input  logic [7:0]  loop_reason,
  input  logic        loop_token,
  output logic        flush,
  input  logic        drained,
  output logic        end_valid,
  output logic [7:0]  end_reason,
  input  logic        end_done,

  // flag report
  output logic        flag_valid,
  output logic [15:0] flag_group,
  output logic [7:0]  flag_reason,
  output logic        flag_global,
  input  logic        flag_ready,

  output logic        busy
);

  import edec_pkg::*;

  typedef enum logic [3:0] {
    WAIT_SECTION,
    WAIT_TABLES,
    WAIT_GLOBAL,
    PREPARE,
    HEADER,
    CHANNELS,
    CHECK_BITS,
    START_SYMBOLS,
    WAIT_START,
    DECODE,
    FINAL_CHECK,
    WAIT_FINAL,
    FLUSH,
    FINISH,
    SKIP
  } state_t;

  state_t     state;
  logic [7:0] reason;
  logic       flag_pending;
  logic       header_started;
  logic       finish_sent;
  logic       begun;
  logic       done_pending;
  logic       armed;

  assign group = sec_group;
  assign global_stream = sec_kind == SECTION_GLOBAL;
  assign busy = state != WAIT_SECTION | flag_pending;

  // sample faults, in bit order: a read past the end, then the decoder's
  // own fault, then the loop's
  logic       sample_fault;
  logic [7:0] sample_reason;

  always_comb begin
    sample_fault = 1'b0;
    sample_reason = REASON_NONE;
    if (loop_token & overrun) begin
      sample_fault = 1'b1;
      sample_reason = REASON_ENDED_EARLY;
    end else if (sd_done & sd_flag) begin
      sample_fault = 1'b1;
      sample_reason = sd_reason;
    end else if (loop_fault) begin
      sample_fault = 1'b1;
      sample_reason = loop_reason;
    end
  end

  assign stop = (state == DECODE) & sample_fault;

  // strobes of the state
  always_comb begin
    header_start = 1'b0;
    list_prepare = 1'b0;
    list_finish = 1'b0;
    command = 1'b0;
    command_op = 2'd0;
    flush = 1'b0;
    end_valid = 1'b0;
    end_reason = reason;
    skip = 1'b0;
    case (state)
      PREPARE: begin
        list_prepare = 1'b1;
      end
      START_SYMBOLS: begin
        command = sd_ready;
        command_op = 2'd1;
      end
      FINAL_CHECK: begin
        command = sd_ready;
        command_op = 2'd2;
      end
      FLUSH: begin
        flush = 1'b1;
      end
      FINISH: begin
        end_valid = ~flag_pending;
      end
      SKIP: begin
        skip = 1'b1;
      end
      default: begin
      end
    endcase
    header_start = state == HEADER && list_ready && !no_channels && !header_started;
    list_finish = state == CHANNELS && !finish_sent;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_SECTION;
      reason <= REASON_NONE;
      flag_pending <= 1'b0;
      global_done <= 1'b0;
      global_failed <= 1'b0;
      header_started <= 1'b0;
      finish_sent <= 1'b0;
      begun <= 1'b0;
      done_pending <= 1'b0;
      armed <= 1'b0;
    end else begin
      // global_done follows global_failed by two cycles, so a registered
      // pass_failed is valid when the groups see global_done
      done_pending <= 1'b0;
      if (done_pending) begin
        global_done <= 1'b1;
      end
      // The setup unit's results count only after this pass's start, because
      // the global section can arrive before START while tables_ready still
      // holds the last pass's value.
      if (pass_start) begin
        global_done <= 1'b0;
        global_failed <= 1'b0;
        armed <= 1'b1;
      end
      if (flag_valid & flag_ready) begin
        flag_pending <= 1'b0;
      end

      case (state)
        WAIT_SECTION: begin
          reason <= REASON_NONE;
          header_started <= 1'b0;
          finish_sent <= 1'b0;
          begun <= 1'b0;
          if (sec_active) begin
            if (sec_kind == SECTION_GLOBAL) begin
              global_done <= 1'b0;
              global_failed <= 1'b0;
              state <= WAIT_TABLES;
            end else if (sec_kind == SECTION_GROUP) begin
              state <= WAIT_GLOBAL;
            end else begin
              reason <= REASON_UNSUPPORTED;
              state <= FINISH;
            end
          end
        end

        WAIT_TABLES: begin
          if (armed & setup_failed) begin
            reason <= setup_reason;
            state <= FINISH;
            armed <= 1'b0;
          end else if (armed & tables_ready) begin
            state <= PREPARE;
            armed <= 1'b0;
          end
        end

        WAIT_GLOBAL: begin
          if (global_done_in) begin
            if (pass_failed) begin
              reason <= REASON_PASS_FAILED;
              state <= FINISH;
            end else begin
              state <= PREPARE;
            end
          end
        end

        PREPARE: begin
          state <= HEADER;
        end

        HEADER: begin
          if (list_ready) begin
            header_started <= 1'b1;
          end
          if (list_fault) begin
            reason <= list_reason;
            state <= FINISH;
          // a stream with an empty list reads not even its header
          end else if (list_ready & no_channels & ~header_started) begin
            state <= FINISH;
          end else if (header_fault) begin
            reason <= header_reason;
            state <= FINISH;
          end else if (header_done) begin
            state <= CHANNELS;
          end
        end

        CHANNELS: begin
          finish_sent <= 1'b1;
          if (list_fault) begin
            reason <= list_reason;
            state <= FINISH;
          end else if (list_done) begin
            state <= CHECK_BITS;
          end
        end

        CHECK_BITS: begin
          if (overrun) begin
            reason <= REASON_ENDED_EARLY;
            state <= FINISH;
          end else if (~any_coded) begin
            state <= FINISH;
          end else if (~use_global_tree) begin
            reason <= REASON_LOCAL_TREE;
            state <= FINISH;
          end else begin
            state <= START_SYMBOLS;
          end
        end

        START_SYMBOLS: begin
          if (sd_ready) begin
            state <= WAIT_START;
          end
        end

        WAIT_START: begin
          if (sd_done) begin
            if (overrun) begin
              reason <= REASON_ENDED_EARLY;
              state <= FINISH;
            end else begin
              state <= DECODE;
            end
          end
        end

        DECODE: begin
          begun <= 1'b1;
          if (sample_fault) begin
            reason <= sample_reason;
            state <= FLUSH;
          end else if (begun & ~loop_running) begin
            state <= FINAL_CHECK;
          end
        end

        FINAL_CHECK: begin
          if (sd_ready) begin
            state <= WAIT_FINAL;
          end
        end

        WAIT_FINAL: begin
          if (sd_done) begin
            if (sd_flag) begin
              reason <= sd_reason;
            end
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (drained) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (end_done) begin
            if (reason != REASON_NONE) begin
              flag_pending <= 1'b1;
            end
            if (sec_kind == SECTION_GLOBAL) begin
              global_failed <= reason != REASON_NONE;
            end
            state <= SKIP;
          end
        end

        SKIP: begin
          done_pending <= sec_kind == SECTION_GLOBAL;
          state <= WAIT_SECTION;
        end

        default: begin
          state <= WAIT_SECTION;
        end
      endcase
    end
  end

  assign begin_stream = state == DECODE && !begun;

  always_ff @(posedge clk) begin
    if (state == FINISH && end_done) begin
      flag_group <= sec_group;
      flag_reason <= reason;
      flag_global <= sec_kind == SECTION_GLOBAL;
    end
  end

  assign flag_valid = flag_pending;

endmodule
