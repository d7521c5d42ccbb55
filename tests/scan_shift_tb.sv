// Shift testbench for the scan chains of a netlist, around the generated scan_dut
module scan_shift_tb #(
  parameter int CHAINS = 6
);

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  real period_ns = 10.0;
  int  cycles = 0;
  string stream_path = "scan_stream.txt";

  scan_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Each falling edge records the bits that go in there and the output left
  // by the last rising edge, so the output in line t repeats the input of
  // line t - length.
  initial begin
    int stream;
    logic [CHAINS-1:0] pattern;

    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "scan_shift_tb: +cycles=N is required");
    end
    void'($value$plusargs("stream=%s", stream_path));
    stream = $fopen(stream_path, "w");
    if (stream == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", stream_path);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = 1'($urandom);
      end
      $fwrite(stream, "%h %h\n", pattern, scan_out);
      scan_in = pattern;
    end

    $fclose(stream);
    $display("scan_shift_tb: %0d cycles of %0d chains written to %s", cycles, CHAINS, stream_path);
    $finish;
  end

endmodule
