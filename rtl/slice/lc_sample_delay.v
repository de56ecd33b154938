// Sample, antenna and valid bits from the input register to the output stage

module lc_sample_delay (
  input         clk,
  input         rst_n,
  input         valid_e0,
  input  [1:0]  ant_e0,
  input  [15:0] sample_i_e0,
  input  [15:0] sample_q_e0,
  input         profile_valid_e1,
  output        valid_e1,
  output [1:0]  ant_e1,
  output        valid_e5,
  output [1:0]  ant_e5,
  output        profile_valid_e5,
  output        valid_e6,
  output [1:0]  ant_e6,
  output [15:0] sample_i_e6,
  output [15:0] sample_q_e6
);

  localparam integer STAGES = 6;
  localparam integer ENTRY = 34;

  reg [STAGES-1:0]       valid_stages;
  reg [STAGES*ENTRY-1:0] sample_stages;
  reg [3:0]              profile_valid_stages;

  // valid bits, cleared by reset
  always @(posedge clk) begin
    if (!rst_n)
      valid_stages <= {STAGES{1'b0}};
    else
      valid_stages <= {valid_stages[STAGES-2:0], valid_e0};
  end

  // antenna and sample, E1 to E6
  always @(posedge clk) begin
    sample_stages <= {sample_stages[(STAGES-1)*ENTRY-1:0], ant_e0, sample_i_e0, sample_q_e0};
  end

  // profile-valid bit, E2 to E5
  always @(posedge clk) begin
    profile_valid_stages <= {profile_valid_stages[2:0], profile_valid_e1};
  end

  assign valid_e1 = valid_stages[0];
  assign valid_e5 = valid_stages[4];
  assign valid_e6 = valid_stages[5];
  assign ant_e1 = sample_stages[ENTRY-1 -: 2];
  assign ant_e5 = sample_stages[5*ENTRY-1 -: 2];
  assign ant_e6 = sample_stages[6*ENTRY-1 -: 2];
  assign sample_i_e6 = sample_stages[5*ENTRY+31 -: 16];
  assign sample_q_e6 = sample_stages[5*ENTRY+15 -: 16];
  assign profile_valid_e5 = profile_valid_stages[3];

endmodule
