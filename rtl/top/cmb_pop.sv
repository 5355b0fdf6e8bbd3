module cmb_pop
  import cmb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [EXPERTS-1:0]              pop,
  input  logic [EXPERT_W-1:0]             pop_expert,
  input  logic [TOKEN_W-1:0]              pop_token,
  input  logic                            pop_close,
  input  logic                            pop_last,
  input  logic [EXPERTS-1:0][ENTRY_W-1:0] read_entry,

  // pop command, cycle c + 1
  output logic                            command_valid,
  output logic [SLOT_W-1:0]               command_slot,
  output logic                            command_close,

  output logic                            sum_valid,
  output logic [TOKEN_W-1:0]              sum_token,
  output logic                            sum_end
);

  // the command register feeds the spine and the sum delay line
  localparam int STAGES = POP_TO_SUM - 1;

  logic [TOKEN_W-1:0] command_token;
  logic command_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= |pop;
    end
  end

  always_ff @(posedge clk) begin
    command_slot <= {pop_expert, read_entry[pop_expert]};
    command_close <= pop_close;
    command_token <= pop_token;
    command_last <= pop_last;
  end

  // sum delay line, one stage a cycle up to the output registers
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][TOKEN_W:0] stage_data;
  logic [STAGES-1:0] stage_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], command_valid && command_close};
    end
  end

  // the output stage also loads during reset so that sum_token and sum_end clear
  assign stage_load = {stage_valid[STAGES-2] || !rst_n, stage_valid[STAGES-3:0], command_valid && command_close};

  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic stage_clk;
    logic [TOKEN_W:0] data;

    cmb_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (s == 0) begin : first
      always_ff @(posedge stage_clk) begin
        data <= {command_token, command_last};
      end
    end else if (s == STAGES - 1) begin : output_stage
      always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
          data <= '0;
        end else begin
          data <= stage_data[s-1];
        end
      end
    end else begin : middle
      always_ff @(posedge stage_clk) begin
        data <= stage_data[s-1];
      end
    end

    assign stage_data[s] = data;
  end

  assign sum_valid = stage_valid[STAGES-1];
  assign sum_token = stage_data[STAGES-1][TOKEN_W:1];
  assign sum_end = stage_data[STAGES-1][0];

endmodule
