module vgw_apb
  import vgw_pkg::*;
(
  input logic pclk,
  input logic prst,
  input logic core_reset,

  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic access_req,
  output logic access_table,
  output logic access_write,
  output logic [4:0] access_register,
  output logic [3:0] access_strobe,
  output logic [31:0] access_wdata,
  output logic [3:0] access_table_id,
  output logic [10:0] access_index,
  output logic [3:0] access_template_length,
  output logic [255:0] access_row,
  input logic access_ack,
  input logic access_error,
  input logic [255:0] access_rdata,
  input logic [3:0] access_rlength
);

  localparam logic [31:0] ID_VALUE = 32'h5647_0100;
  localparam logic [31:0] COMMAND_MASK = 32'h010f_ffff;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    WAIT_ACK
  } phase_t;

  // port registers
  logic psel_q;
  logic penable_q;
  logic pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic [3:0] pstrb_q;

  always_ff @(posedge pclk) begin
    if (prst) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
    pstrb_q <= apb_pstrb;
  end

  logic ack_seen;

  vgw_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(pclk),
    .d(access_ack),
    .q(ack_seen)
  );

  // address decode
  logic [9:0] word;
  logic is_id;
  logic is_status;
  logic is_stage;
  logic is_command;
  logic is_forwarded;

  // an unaligned address is unmapped, so the two low address bits keep their boundary cells
  logic aligned;

  assign word = paddr_q[11:2];
  assign aligned = paddr_q[1:0] == 2'd0;
  assign is_id = aligned && word == 10'h000;
  assign is_status = aligned && word == 10'h001;
  assign is_stage = aligned && word[9:3] == 7'h08;
  assign is_command = aligned && word == 10'h048;
  assign is_forwarded = aligned && word[9:5] == 5'd0 && word[4:0] >= 5'd4 && word[4:0] <= 5'd22 && word[4:0] != 5'd7;

  // staging and command
  logic [7:0][31:0] stage;
  logic [31:0] command;
  logic [31:0] stage_merged;
  logic [31:0] command_merged;
  logic command_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stage_merged[8*b +: 8] = pstrb_q[b] ? pwdata_q[8*b +: 8] : stage[word[2:0]][8*b +: 8];
      command_merged[8*b +: 8] = pstrb_q[b] ? pwdata_q[8*b +: 8] : command[8*b +: 8];
    end
    command_merged = command_merged & COMMAND_MASK;
  end

  always_comb begin
    case (command_merged[3:0])
      TABLE_VNI0, TABLE_VNI1: command_valid = 1'b1;
      TABLE_TMPL: command_valid = command_merged[14:10] == 5'd0;
      TABLE_EP0, TABLE_EP1, TABLE_ATTR, TABLE_BMAP, TABLE_NH0, TABLE_NH1: command_valid = command_merged[14:12] == 3'd0;
      default: command_valid = 1'b0;
    endcase
  end

  // held request fields
  logic [31:0] hold_data;

  assign access_wdata = hold_data;
  assign access_table_id = hold_data[3:0];
  assign access_index = hold_data[14:4];
  assign access_template_length = hold_data[19:16];
  assign access_row = stage;

  // access sequence
  phase_t phase;
  logic done;
  logic access_on;
  logic busy;

  // The port registers still show the access phase for two cycles after
  // pready, so an access is taken only after penable has been seen low.
  assign access_on = psel_q && penable_q && !done && phase == IDLE;
  assign busy = access_req || ack_seen || phase != IDLE;

  always_ff @(posedge pclk) begin
    if (prst) begin
      phase <= IDLE;
      done <= 1'b0;
      access_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      stage <= '0;
      command <= '0;
    end else begin
      apb_pready <= 1'b0;
      if (!penable_q) begin
        done <= 1'b0;
      end
      if (access_on) begin
        if (is_forwarded && !core_reset) begin
          phase <= WAIT_ACK_LOW;
        end else if (is_command && pwrite_q && !core_reset && command_valid) begin
          phase <= WAIT_ACK_LOW;
        end else begin
          apb_pready <= 1'b1;
          done <= 1'b1;
          apb_pslverr <= is_forwarded || is_command && pwrite_q || !(is_id || is_status || is_stage || is_command);
          apb_prdata <= '0;
          if (!pwrite_q) begin
            if (is_id) begin
              apb_prdata <= ID_VALUE;
            end else if (is_status) begin
              apb_prdata <= {30'd0, busy, core_reset};
            end else if (is_stage) begin
              apb_prdata <= stage[word[2:0]];
            end else if (is_command) begin
              apb_prdata <= command;
            end
          end else if (is_stage) begin
            stage[word[2:0]] <= stage_merged;
          end
        end
      end

      case (phase)
        WAIT_ACK_LOW: begin
          if (core_reset) begin
            phase <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            done <= 1'b1;
          end else if (!ack_seen) begin
            access_req <= 1'b1;
            phase <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (core_reset || ack_seen) begin
            access_req <= 1'b0;
            phase <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= core_reset || access_error;
            apb_prdata <= '0;
            done <= 1'b1;
            if (!core_reset && !access_error) begin
              if (!access_table && !access_write) begin
                apb_prdata <= access_rdata[31:0];
              end
              if (access_table) begin
                command <= hold_data;
                if (!access_write) begin
                  stage <= access_rdata;
                  if (access_table_id == TABLE_TMPL) begin
                    command[19:16] <= access_rlength;
                  end
                end
              end
            end
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (access_on) begin
      access_table <= is_command;
      access_write <= is_command ? command_merged[24] : pwrite_q;
      access_register <= word[4:0];
      access_strobe <= pstrb_q;
      hold_data <= is_command ? command_merged : pwdata_q;
    end
  end

endmodule
