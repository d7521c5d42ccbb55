// Common to the four-state testbenches, included inside the module body

localparam int RESET_CYCLES = 1600;
localparam int SETTLE_CYCLES = 16;
localparam int TRAFFIC_CYCLES = 3000;
localparam int REPORT_LIMIT = 12;

int unknown_count = 0;
int check_count = 0;

// One sample {vol, tag, w, v, u}: volumes 0 and 1, a few bricks on each axis,
// and now and then a coordinate beyond the volume's edge
function automatic logic [70:0] random_sample();
  logic [19:0] coordinate [3];
  for (int axis = 0; axis < 3; axis++) begin
    if ($urandom_range(15) == 0) begin
      coordinate[axis] = 20'($urandom);
    end else begin
      coordinate[axis] = 20'($urandom_range(axis == 0 ? 24 * 256 : 12 * 256));
    end
  end
  return {3'($urandom_range(1)), 8'($urandom), coordinate[2], coordinate[1], coordinate[0]};
endfunction

// Two samples, half of them one texel apart in x so that they can merge
function automatic logic [141:0] random_request();
  logic [70:0] first;
  logic [70:0] second;
  first = random_sample();
  second = random_sample();
  if ($urandom_range(1) == 0) begin
    second = first;
    second[19:0] = first[19:0] + 20'd256;
    second[67:60] = 8'($urandom);
  end
  return {second, first};
endfunction

// A set-size packet (opcode 1) and an invalidate packet (opcode 2)
function automatic logic [255:0] size_packet(logic [2:0] volume, logic [11:0] size_m1);
  logic [255:0] data;
  data = '0;
  data[3:0] = 4'h1;
  data[6:4] = volume;
  data[19:8] = size_m1;
  data[31:20] = size_m1;
  data[43:32] = size_m1;
  return data;
endfunction

function automatic logic [255:0] invalidate_packet(logic [2:0] volume);
  logic [255:0] data;
  data = '0;
  data[3:0] = 4'h2;
  data[6:4] = volume;
  return data;
endfunction

function automatic logic [255:0] random_data();
  logic [255:0] data;
  for (int word = 0; word < 8; word++) begin
    data[32*word +: 32] = $urandom;
  end
  return data;
endfunction

// Counts an output bit that is X or Z and reports the first few
function automatic void expect_known(string name, logic [2559:0] value, int cycle);
  check_count++;
  if ($isunknown(value)) begin
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $error("cycle %0d: %s is unknown (%b)", cycle, name, value[15:0]);
    end
  end
endfunction

function automatic void expect_low(string name, logic [2559:0] value, int cycle);
  expect_known(name, value, cycle);
  if (value !== '0) begin
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $error("cycle %0d: %s is not low in reset (%b)", cycle, name, value[15:0]);
    end
  end
endfunction
