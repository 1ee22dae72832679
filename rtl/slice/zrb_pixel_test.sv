module zrb_pixel_test
  import zrb_pkg::*;
(
  input  logic        covered,
  input  logic [31:0] depth_in,
  input  logic [31:0] depth_stored,
  input  logic [7:0]  stencil_stored,
  input  logic [7:0]  stencil_ref,
  input  logic [2:0]  depth_func,
  input  logic        depth_write,
  input  logic        depth_test,
  input  logic        stencil_enable,
  input  logic [2:0]  stencil_func,
  input  logic [2:0]  fail_op,
  input  logic [2:0]  depth_fail_op,
  input  logic [2:0]  pass_op,
  input  logic [7:0]  read_mask,
  input  logic [7:0]  write_mask,
  output logic [31:0] depth_result,
  output logic [7:0]  stencil_result,
  output logic        final_pass,
  output logic        depth_pass_bit,
  output logic        stencil_pass_bit,
  output logic        written
);

  function automatic logic compare(input logic [2:0] func, input logic less, input logic equal, input logic unordered);
    logic result;
    case (func)
      CMP_NEVER:    result = 1'b0;
      CMP_LESS:     result = less & ~unordered;
      CMP_EQUAL:    result = equal & ~unordered;
      CMP_LEQUAL:   result = (less | equal) & ~unordered;
      CMP_GREATER:  result = ~less & ~equal & ~unordered;
      CMP_NOTEQUAL: result = ~equal | unordered;
      CMP_GEQUAL:   result = ~less & ~unordered;
      CMP_ALWAYS:   result = 1'b1;
    endcase
    return result;
  endfunction

  function automatic logic [7:0] operate(input logic [2:0] op, input logic [7:0] value, input logic [7:0] reference);
    logic [7:0] result;
    case (op)
      SOP_KEEP:      result = value;
      SOP_ZERO:      result = 8'd0;
      SOP_REPLACE:   result = reference;
      SOP_INCR_SAT:  result = (value == 8'hff) ? value : value + 8'd1;
      SOP_DECR_SAT:  result = (value == 8'h00) ? value : value - 8'd1;
      SOP_INVERT:    result = ~value;
      SOP_INCR_WRAP: result = value + 8'd1;
      SOP_DECR_WRAP: result = value - 8'd1;
    endcase
    return result;
  endfunction

  // depth compare on ordered keys
  logic        in_nan;
  logic        stored_nan;
  logic        both_zero;
  logic [31:0] in_key;
  logic [31:0] stored_key;
  logic        depth_less;
  logic        depth_equal;
  logic        depth_pass;

  assign in_nan = (&depth_in[30:23]) & (|depth_in[22:0]);
  assign stored_nan = (&depth_stored[30:23]) & (|depth_stored[22:0]);
  assign both_zero = ~(|depth_in[30:0]) & ~(|depth_stored[30:0]);
  assign in_key = depth_in[31] ? ~depth_in : {1'b1, depth_in[30:0]};
  assign stored_key = depth_stored[31] ? ~depth_stored : {1'b1, depth_stored[30:0]};
  assign depth_less = (in_key < stored_key) & ~both_zero;
  assign depth_equal = (in_key == stored_key) | both_zero;
  assign depth_pass = ~depth_test | compare(depth_func, depth_less, depth_equal, in_nan | stored_nan);

  // stencil test
  logic [7:0] masked_ref;
  logic [7:0] masked_stored;
  logic       stencil_pass;

  assign masked_ref = stencil_ref & read_mask;
  assign masked_stored = stencil_stored & read_mask;
  assign stencil_pass = ~stencil_enable | compare(stencil_func, masked_ref < masked_stored, masked_ref == masked_stored, 1'b0);

  // operation candidates first, selected by the late test results
  logic [7:0] fail_value;
  logic [7:0] depth_fail_value;
  logic [7:0] pass_value;
  logic [7:0] chosen_value;
  logic [2:0] chosen_op;
  logic       stencil_update;
  logic       depth_written;

  assign fail_value = operate(fail_op, stencil_stored, stencil_ref);
  assign depth_fail_value = operate(depth_fail_op, stencil_stored, stencil_ref);
  assign pass_value = operate(pass_op, stencil_stored, stencil_ref);
  assign chosen_value = ~stencil_pass ? fail_value : (~depth_pass ? depth_fail_value : pass_value);
  assign chosen_op = ~stencil_pass ? fail_op : (~depth_pass ? depth_fail_op : pass_op);

  assign final_pass = covered & depth_pass & stencil_pass;
  assign depth_pass_bit = covered & depth_pass;
  assign stencil_pass_bit = covered & stencil_pass;
  assign depth_written = final_pass & depth_test & depth_write;
  assign stencil_update = covered & stencil_enable;
  assign depth_result = depth_written ? depth_in : depth_stored;
  assign stencil_result = stencil_update ? ((stencil_stored & ~write_mask) | (chosen_value & write_mask)) : stencil_stored;
  assign written = depth_written | (stencil_update & (|write_mask) & (chosen_op != SOP_KEEP));

endmodule
