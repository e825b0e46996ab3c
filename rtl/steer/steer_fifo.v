// ----------------------------------------------------------------------------
// steer_fifo.v  Show-ahead FIFO in distributed RAM
// ----------------------------------------------------------------------------

module steer_fifo #(
    parameter WIDTH       = 8,
    parameter DEPTH_LOG2  = 4
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output reg                   valid,
    output wire [WIDTH-1:0]      data,
    output reg  [DEPTH_LOG2:0]   count
);

    reg [WIDTH-1:0]      memory [0:(1<<DEPTH_LOG2)-1];
    reg [DEPTH_LOG2-1:0] head;
    reg [DEPTH_LOG2-1:0] tail;

    assign data = memory[head];

    // The valid flag is registered from the present count, not the next
    // one, and both next counts are formed ahead for the pop to select, so
    // a late pop passes one LUT instead of the count's carry chain
    wire [DEPTH_LOG2:0] count_pushed = count + {{DEPTH_LOG2{1'b0}}, push};
    wire [DEPTH_LOG2:0] count_popped = count_pushed - 1'b1;
    wire [DEPTH_LOG2:0] count_next   = pop && valid ? count_popped : count_pushed;
    wire                stays      = push || count > 1;
    wire                last_one   = count == 1;

    always @(posedge clk)
        if (push)
            memory[tail] <= push_data;

    always @(posedge clk) begin
        if (reset) begin
            head  <= 0;
            tail  <= 0;
            count <= 0;
            valid <= 1'b0;
        end else begin
            if (push)
                tail <= tail + 1'b1;
            if (pop && valid)
                head <= head + 1'b1;
            count <= count_next;
            valid <= stays || (last_one && !(pop && valid));
        end
    end

endmodule
