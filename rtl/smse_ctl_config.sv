// Configuration request sequencer
//
// Requests are served one at a time. Global registers, key reads and refused
// requests are answered at once; every other request runs through the context
// pipeline. A write to a session's object first waits until that session has
// no record in flight in the direction it touches, and new checks of that
// session and direction are held meanwhile. cfg_ready comes in the cycle after
// the response is loaded, when a key write has reached its macros.
module smse_ctl_config
  import smse_pkg::*;
  import smse_ctl_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // request
  input  logic              cfg_valid,
  output logic              cfg_ready,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_object,
  input  logic [7:0]        cfg_selector,
  input  logic [7:0]        cfg_session,
  input  logic              cfg_length_ok,

  // response
  output logic              cfg_rsp_valid,
  input  logic              cfg_rsp_ready,
  output logic [2:0]        cfg_rsp_status,
  output logic [127:0]      cfg_rsp_data,
  output logic              cfg_rsp_write,
  output logic [7:0]        cfg_rsp_object,
  output logic [7:0]        cfg_rsp_selector,
  output logic [7:0]        cfg_rsp_session,

  // records in flight and new checks of the request's session
  input  logic              rx_busy,
  input  logic              tx_busy,
  input  logic [7:0]        rx_check_session,
  input  logic [7:0]        tx_check_session,
  output logic              rx_hold,
  output logic              tx_hold,

  // pipeline operation
  output logic              op_valid,
  output logic              op_write,
  output logic [FIELDS-1:0] op_field,
  output logic              op_dir,
  output logic              op_gen,
  output logic [7:0]        op_session,
  input  logic              op_grant,
  input  logic              op_done,
  input  logic [95:0]       op_read_data,

  // global registers
  output logic              register_write,
  input  logic [63:0]       register_read_data,
  input  logic              register_known,
  input  logic              register_writable
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUED,
    DONE
  } phase_t;

  phase_t      phase;
  logic        is_register;
  logic        is_session_object;
  logic [2:0]  status;
  logic        immediate;
  logic        affects_rx;
  logic        affects_tx;
  logic        waiting;
  logic        start;
  logic        respond_now;
  logic [95:0] rsp_data;

  // decode
  always_comb begin
    op_field = '0;
    op_field[FIELD_KEY] = (cfg_object == 8'h01);
    op_field[FIELD_SALT] = (cfg_object == 8'h02);
    op_field[FIELD_STATE] = (cfg_object == 8'h03);
    op_field[FIELD_HIGHEST] = (cfg_object == 8'h04);
    op_field[FIELD_BITMAP] = (cfg_object == 8'h05);
    op_field[FIELD_TRANSMIT] = (cfg_object == 8'h06);
  end

  assign is_register = (cfg_object == 8'h10);
  assign is_session_object = |op_field;
  assign op_write = cfg_write;
  assign op_dir = cfg_selector[0];
  assign op_gen = cfg_selector[1];
  assign op_session = cfg_session;

  // unknown objects and registers come before the data length
  always_comb begin
    if (!is_session_object && !is_register) begin
      status = STATUS_UNKNOWN;
    end else if (is_register && (!register_known || (cfg_write && !register_writable))) begin
      status = STATUS_UNKNOWN;
    end else if (cfg_write && !cfg_length_ok) begin
      status = STATUS_LENGTH;
    end else begin
      status = STATUS_OK;
    end
  end

  assign immediate = (status != STATUS_OK) || is_register || (op_field[FIELD_KEY] && !cfg_write);

  // directions whose records a write must wait for
  assign affects_rx = cfg_write && !immediate
                      && (((op_field[FIELD_KEY] || op_field[FIELD_SALT]) && !op_dir)
                          || op_field[FIELD_STATE] || op_field[FIELD_HIGHEST] || op_field[FIELD_BITMAP]);
  assign affects_tx = cfg_write && !immediate
                      && (((op_field[FIELD_KEY] || op_field[FIELD_SALT]) && op_dir)
                          || op_field[FIELD_STATE] || op_field[FIELD_TRANSMIT]);
  assign waiting = (affects_rx && rx_busy) || (affects_tx && tx_busy);

  assign start = cfg_valid && (phase == IDLE) && !cfg_rsp_valid;
  assign respond_now = start && immediate;
  assign op_valid = start && !immediate && !waiting;
  assign register_write = respond_now && is_register && cfg_write && (status == STATUS_OK);

  assign rx_hold = cfg_valid && (phase == IDLE) && affects_rx && (cfg_session == rx_check_session);
  assign tx_hold = cfg_valid && (phase == IDLE) && affects_tx && (cfg_session == tx_check_session);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (respond_now) begin
            phase <= DONE;
          end else if (op_valid && op_grant) begin
            phase <= ISSUED;
          end
        end
        ISSUED: begin
          if (op_done) begin
            phase <= DONE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign cfg_ready = (phase == DONE);

  // response register
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rsp_valid <= 1'b0;
    end else if (respond_now || ((phase == ISSUED) && op_done)) begin
      cfg_rsp_valid <= 1'b1;
    end else if (cfg_rsp_ready) begin
      cfg_rsp_valid <= 1'b0;
    end
  end

  // response fields, used only with cfg_rsp_valid
  always_ff @(posedge clk) begin
    if (respond_now || ((phase == ISSUED) && op_done)) begin
      cfg_rsp_status <= status;
      rsp_data <= 96'd0;
      if (!cfg_write && (status == STATUS_OK)) begin
        if (is_register) begin
          rsp_data <= {32'd0, register_read_data};
        end else if (!immediate) begin
          rsp_data <= op_read_data;
        end
      end
      cfg_rsp_write <= cfg_write;
      cfg_rsp_object <= cfg_object;
      cfg_rsp_selector <= cfg_selector;
      cfg_rsp_session <= cfg_session;
    end
  end

  assign cfg_rsp_data = {32'd0, rsp_data};

endmodule
