// Burst buffer for two channels

module burst_buffer (
  input  logic            test_mode,

  input  logic            clk_fe,
  input  logic            fe_run,
  input  logic            write_valid,
  input  logic            write_sub,
  input  logic [31:0]     write_data,
  output logic [1:0][7:0] release_fe,

  input  logic            clk_core,
  input  logic            core_run,
  input  logic            read_valid,
  input  logic [7:0]      read_addr,
  output logic [31:0]     read_data,
  output logic [1:0][7:0] write_core,
  input  logic [1:0][7:0] release_core
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [1:0][7:0] write_pointer;
  logic [1:0][7:0] write_gray;
  logic [1:0][7:0] write_gray_sync;
  logic [1:0][7:0] release_gray;
  logic [1:0][7:0] release_gray_sync;
  logic            write_enable;
  logic [7:0]      write_addr;
  logic            read_enable;

  // Write side, clk_fe
  assign write_enable = write_valid && fe_run;
  assign write_addr = {write_sub, write_pointer[write_sub][6:0]};

  // The pointer flops have no asynchronous reset: the core samples them, so
  // they change only on clk_fe, one Gray step at a time or by the run clear.
  always_ff @(posedge clk_fe) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (!fe_run) begin
        write_pointer[ch] <= '0;
      end else if (write_valid && (write_sub == ch[0])) begin
        write_pointer[ch] <= write_pointer[ch] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_fe) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (!fe_run) begin
        write_gray[ch] <= '0;
      end else begin
        write_gray[ch] <= to_gray(write_pointer[ch]);
      end
    end
  end

  // Release pointers into clk_fe
  for (genvar ch = 0; ch < 2; ch++) begin : g_release_sync
    for (genvar i = 0; i < 8; i++) begin : g_bit
      sync_bit u_sync (
        .clk(clk_fe),
        .rst_n(1'b1),
        .d(release_gray[ch][i]),
        .q(release_gray_sync[ch][i])
      );
    end
  end

  // Ingest reads the release pointers only while fe_run is high, by which time
  // the synchronizers carry the cleared pointers, so they need no clear here
  always_ff @(posedge clk_fe) begin
    for (int ch = 0; ch < 2; ch++) begin
      release_fe[ch] <= from_gray(release_gray_sync[ch]);
    end
  end

  // Read side, clk_core. A read that the sequencer issued before the buffers
  // stopped still takes place, because the sequencer answers it with the word read.
  assign read_enable = read_valid;

  // The sequencer steps each release pointer by at most one word a cycle, so
  // its Gray copy changes one bit at a time
  always_ff @(posedge clk_core) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (!core_run) begin
        release_gray[ch] <= '0;
      end else begin
        release_gray[ch] <= to_gray(release_core[ch]);
      end
    end
  end

  // Write pointers into clk_core
  for (genvar ch = 0; ch < 2; ch++) begin : g_write_sync
    for (genvar i = 0; i < 8; i++) begin : g_bit
      sync_bit u_sync (
        .clk(clk_core),
        .rst_n(1'b1),
        .d(write_gray[ch][i]),
        .q(write_gray_sync[ch][i])
      );
    end
  end

  // The sequencer reads the write pointers only while core_run is high
  always_ff @(posedge clk_core) begin
    for (int ch = 0; ch < 2; ch++) begin
      write_core[ch] <= from_gray(write_gray_sync[ch]);
    end
  end

  // Sample memory
  sram_2p_256x32 u_sram (
    .clk_write(clk_fe),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .clk_read(clk_core),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .test_mode(test_mode)
  );

endmodule
