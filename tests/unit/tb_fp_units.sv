// ============================================================================
// tb_fp_units.sv : FP32 adder, multiplier and converter against vectors
// ============================================================================
module tb_fp_units;

  localparam int DEPTH = 65536;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [95:0] add_vectors  [DEPTH];
  logic [95:0] mul_vectors  [DEPTH];
  logic [95:0] conv_vectors [DEPTH];

  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_y;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;
  logic [31:0] conv_value;
  logic [31:0] conv_y;

  rfi_fp_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .y   (add_y)
  );

  rfi_fp_mul u_mul (
    .clk (clk),
    .a   (mul_a),
    .b   (mul_b),
    .y   (mul_y)
  );

  rfi_fp_from_int u_conv (
    .clk   (clk),
    .value (conv_value),
    .y     (conv_y)
  );

  int passed;
  int failed;

  // Operands launched at edge t give the result after edge t + latency
  task automatic run(input string name, input int unit, input int latency);
    int count;
    logic [95:0] vector;
    logic [31:0] result;
    if (unit == 0) begin
      count = int'(add_vectors[0]);
    end else if (unit == 1) begin
      count = int'(mul_vectors[0]);
    end else begin
      count = int'(conv_vectors[0]);
    end
    if (count <= 0) begin
      $display("FAIL %s: no vectors", name);
      failed++;
      return;
    end
    for (int i = 1; i < count + latency; i++) begin
      if (i <= count) begin
        if (unit == 0) begin
          vector = add_vectors[i];
          add_a  = vector[95:64];
          add_b  = vector[63:32];
        end else if (unit == 1) begin
          vector = mul_vectors[i];
          mul_a  = vector[95:64];
          mul_b  = vector[63:32];
        end else begin
          vector     = conv_vectors[i];
          conv_value = vector[95:64];
        end
      end
      @(posedge clk);
      #1;
      if (i >= latency) begin
        if (unit == 0) begin
          vector = add_vectors[i - latency + 1];
          result = add_y;
        end else if (unit == 1) begin
          vector = mul_vectors[i - latency + 1];
          result = mul_y;
        end else begin
          vector = conv_vectors[i - latency + 1];
          result = conv_y;
        end
        if (result === vector[31:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed < 20) begin
            $display("FAIL %s(%08x, %08x) = %08x, expected %08x",
                     name, vector[95:64], vector[63:32], result, vector[31:0]);
          end
        end
      end
    end
  endtask

  string directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/solver_unit";
    end
    $readmemh({directory, "/fadd.hex"}, add_vectors);
    $readmemh({directory, "/fmul.hex"}, mul_vectors);
    $readmemh({directory, "/fconv.hex"}, conv_vectors);
    passed     = 0;
    failed     = 0;
    add_a      = 32'd0;
    add_b      = 32'd0;
    mul_a      = 32'd0;
    mul_b      = 32'd0;
    conv_value = 32'd0;
    @(posedge clk);
    #1;
    run("fadd", 0, 3);
    run("fmul", 1, 3);
    run("fconv", 2, 2);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FP32 unit test failed");
    end
    $finish;
  end

endmodule
