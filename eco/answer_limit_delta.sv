// Answer time limit, logic difference

// The difference of release 1.3's configuration bus against release 1.2's
// top netlist. Its inputs are released nets, named by the register pins that
// they reach, and each output replaces the net at one register's D pin.
module answer_limit_delta (
  input  logic [2:0] state,
  input  logic [3:0] count,
  input  logic       state_next_1,
  input  logic       state_next_2,
  input  logic       kind_next_0,
  input  logic       kind_next_1,
  input  logic       data_next_0,
  input  logic       data_next_2,
  input  logic [3:0] count_next,
  output logic       state_d_1,
  output logic       state_d_2,
  output logic       kind_d_0,
  output logic       kind_d_1,
  output logic       data_d_0,
  output logic       data_d_2,
  output logic [3:0] count_d
);

  logic counting;
  logic timed_out;

  // In WAIT_QUADRANT the released next state stays there exactly while an
  // answer is missing, so state_next_1 stands for the missing answer.
  assign counting = (state == 3'd2) && state_next_1;
  assign timed_out = counting && (count == 4'd15);

  // Count the wait in the idle bits of the response word
  assign count_d = counting ? count + 4'd1 : count_next;

  // Go to RESPOND with error code 5
  assign state_d_1 = state_next_1 && !timed_out;
  assign state_d_2 = state_next_2 || timed_out;
  assign kind_d_0 = kind_next_0 && !timed_out;
  assign kind_d_1 = kind_next_1 || timed_out;
  assign data_d_0 = data_next_0 || timed_out;
  assign data_d_2 = data_next_2 || timed_out;

endmodule
