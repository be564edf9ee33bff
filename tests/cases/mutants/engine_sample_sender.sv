// Engine with a sample sender that keeps to its credits

module engine_sample_sender (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_credit,

  input  logic        smp_valid,
  input  logic        smp_next,
  input  logic [19:0] smp_data,
  output logic        smp_credit,

  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        sym_credit,

  input  logic        seed_valid,
  input  logic [31:0] seed_data,
  output logic        seed_credit,

  input  logic        mem_valid,
  input  logic        mem_write,
  input  logic [8:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata,

  output logic        idle
);

  logic [4:0] credits;
  logic       send;

  // A sample goes only against a credit, counted from reset as the sender does.
  assign send = smp_valid && (credits != 5'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      credits <= 5'(dfe_pkg::SMP_CREDITS);
    end else begin
      credits <= credits - {4'd0, send} + {4'd0, smp_credit};
    end
  end

  dfe_engine u_engine (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .smp_valid(send),
    .smp_next(smp_next),
    .smp_data(smp_data),
    .smp_credit(smp_credit),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_credit(sym_credit),
    .seed_valid(seed_valid),
    .seed_data(seed_data),
    .seed_credit(seed_credit),
    .mem_valid(mem_valid),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata),
    .idle(idle)
  );

endmodule
