// Scan pattern source and recorder

`timescale 1ns/1ps

module scan_pattern #(
  parameter int  CHAINS = 2,
  parameter real HALF_NS = 5.0
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [31:0] lfsr [CHAINS];
  int          hold [CHAINS];

  initial begin
    int    cycles;
    string trace;
    int    fd;
    int    run;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: no +cycles given");
    end
    if (!$value$plusargs("trace=%s", trace)) begin
      $fatal(1, "scan: no +trace given");
    end
    if (!$value$plusargs("run=%d", run)) begin
      run = 1;
    end
    fd = $fopen(trace, "w");
    if (fd == 0) begin
      $fatal(1, "scan: cannot write %s", trace);
    end

    // Seed one LFSR per chain
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
      hold[c] = 0;
    end
    scan_in = '0;
    $display("scan: shifting %0d cycles through %0d chains, runs of 1 to %0d equal bits", cycles, CHAINS, run);

    // Drive after each rising edge and sample before the next one
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      #(HALF_NS * 0.4);
      for (int c = 0; c < CHAINS; c++) begin
        if (hold[c] == 0) begin
          scan_in[c] = lfsr[c][0];
          hold[c] = (lfsr[c][31:16] % run) + 1;
        end
        hold[c]--;
        lfsr[c] = lfsr[c][0] ? (lfsr[c] >> 1) ^ 32'h8020_0003 : lfsr[c] >> 1;
      end
      #(HALF_NS * 1.2);
      $fwrite(fd, "%0d %b %b\n", k, scan_in, scan_out);
      if (k % 2000 == 0) begin
        $display("scan: cycle %0d", k);
      end
    end

    $fclose(fd);
    $display("scan: done after %0d cycles", cycles);
    $finish;
  end

endmodule
