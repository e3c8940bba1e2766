// Container select
module mau_container_select
  import mau_pkg::*;
(
  input  logic [HEADER_BITS-1:0]    header,
  input  logic [SOURCE_BITS-1:0]    select,
  output logic [CONTAINER_BITS-1:0] container
);

  logic [CONTAINERS-1:0][CONTAINER_BITS-1:0] containers;

  assign containers = header;

  // Decoded select and an AND-OR tree, about half the depth of an indexed mux
  // after the program SRAM. Values 24 to 31 match no container and give 0.
  always_comb begin
    container = '0;
    for (int c = 0; c < CONTAINERS; c++) begin
      container = container | ({CONTAINER_BITS{select == SOURCE_BITS'(c)}} & containers[c]);
    end
  end

endmodule
