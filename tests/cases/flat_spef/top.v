// Two blk slices under one top

module top (side_in);
  input side_in;

  wire n_in;
  wire n_link;
  wire n_out;

  BUFx2_ASAP7_75t_R drv (.A(side_in), .Y(n_in));
  blk u_a (.din(n_in), .dout(n_link), .dbg());
  blk u_b (.din(n_link), .dout(n_out));
  AND2x2_ASAP7_75t_R snk (.A(n_out), .B(side_in), .Y());
endmodule
