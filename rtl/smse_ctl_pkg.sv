// Control unit constants and the pipeline's operation record
package smse_ctl_pkg;

  import smse_pkg::LANE_BITS;

  // configuration fields, one-hot in an operation
  localparam int FIELD_KEY = 0;
  localparam int FIELD_SALT = 1;
  localparam int FIELD_STATE = 2;
  localparam int FIELD_HIGHEST = 3;
  localparam int FIELD_BITMAP = 4;
  localparam int FIELD_TRANSMIT = 5;
  localparam int FIELDS = 6;

  // configuration response status
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_LENGTH = 3'd3;
  localparam logic [2:0] STATUS_UNKNOWN = 3'd4;

  // depth of the release order queues
  localparam int ORDER_DEPTH = 4;

  typedef struct packed {
    logic                 valid;
    logic                 receive_check;
    logic                 transmit_check;
    logic                 key_load;
    logic                 commit;
    logic                 config_op;
    logic                 write;
    logic [FIELDS-1:0]    field;
    logic [7:0]           session;
    logic                 gen;
    logic                 dir;
    logic [LANE_BITS-1:0] lane;
    logic [3:0]           entry;
    logic                 discard;
    logic                 tag_failure;
  } operation_t;

endpackage
