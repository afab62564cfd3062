module rag_reset_sync #(
    parameter SYNC_ASSERT = 0
) (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg sync_first;
    reg sync_second;

    generate
        if (SYNC_ASSERT != 0) begin : g_sync_assert
            // no asynchronous reset, the clock must run during reset
            always @(posedge clk) begin
                sync_first  <= rst_in_n;
                sync_second <= sync_first;
            end
        end else begin : g_async_assert
            always @(posedge clk or negedge rst_in_n) begin
                if (!rst_in_n) begin
                    sync_first  <= 1'b0;
                    sync_second <= 1'b0;
                end else begin
                    sync_first  <= 1'b1;
                    sync_second <= sync_first;
                end
            end
        end
    endgenerate

    // scan bypass
    assign rst_out_n = test_mode ? rst_in_n : sync_second;

endmodule
