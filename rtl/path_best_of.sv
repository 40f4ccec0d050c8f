module path_best_of #(
  parameter int COUNT = 4,
  parameter int WIDTH = 16
) (
  input  logic [COUNT*WIDTH-1:0] scores,
  output logic [COUNT-1:0]       winner,
  output logic [WIDTH-1:0]       best
);

  // every pair is compared at once, so the depth is one comparator and two
  // and-or levels whatever the count; ties go to the lower position
  logic [COUNT-1:0] not_above [COUNT];

  always_comb begin
    for (int a = 0; a < COUNT; a++) begin
      not_above[a] = '1;
    end
    for (int a = 0; a < COUNT; a++) begin
      for (int b = a + 1; b < COUNT; b++) begin
        not_above[a][b] = scores[a*WIDTH +: WIDTH] <= scores[b*WIDTH +: WIDTH];
        not_above[b][a] = !not_above[a][b];
      end
    end
  end

  always_comb begin
    best = '0;
    for (int a = 0; a < COUNT; a++) begin
      winner[a] = &not_above[a];
      best = best | (winner[a] ? scores[a*WIDTH +: WIDTH] : '0);
    end
  end

endmodule
