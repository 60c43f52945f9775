module sequencer_miter #(
    parameter bit LANE_CONTRACT = 1'b1
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        run,
    input  logic [15:0] tile_pulses,
    input  logic        line_done,
    input  logic        line_void,
    input  logic        line_half,
    input  logic        geometry_ready,
    input  logic [3:0]  lane_busy,
    input  logic [3:0]  lane_done,
    input  logic        drain_done
);

    logic        release_valid;
    logic        release_half;
    logic [1:0]  lines_ready;
    logic        ctl_start;
    logic        ctl_first;
    logic        ctl_void;
    logic        read_half;
    logic        drain_start;
    logic        tile_active;
    logic        pulse_active;
    logic        draining;
    logic        tile_done;
    logic        pulse_end;
    logic [15:0] pulse_count;
    logic [15:0] last_pulse_cycles;
    logic [1:0]  loaded;

    logic        mutant_release_valid;
    logic        mutant_release_half;
    logic [1:0]  mutant_lines_ready;
    logic        mutant_ctl_start;
    logic        mutant_ctl_first;
    logic        mutant_ctl_void;
    logic        mutant_read_half;
    logic        mutant_drain_start;
    logic        mutant_tile_active;
    logic        mutant_pulse_active;
    logic        mutant_draining;
    logic        mutant_tile_done;
    logic        mutant_pulse_end;
    logic [15:0] mutant_pulse_count;
    logic [15:0] mutant_last_pulse_cycles;

    sequencer_reference u_reference (
        .clock             (clock),
        .reset_n           (reset_n),
        .scan_en           (1'b0),
        .run               (run),
        .tile_pulses       (tile_pulses),
        .line_done         (line_done),
        .line_void         (line_void),
        .line_half         (line_half),
        .release_valid     (release_valid),
        .release_half      (release_half),
        .lines_ready       (lines_ready),
        .geometry_ready    (geometry_ready),
        .ctl_start         (ctl_start),
        .ctl_first         (ctl_first),
        .ctl_void          (ctl_void),
        .lane_busy         (lane_busy),
        .lane_done         (lane_done),
        .read_half         (read_half),
        .drain_start       (drain_start),
        .drain_done        (drain_done),
        .tile_active       (tile_active),
        .pulse_active      (pulse_active),
        .draining          (draining),
        .tile_done         (tile_done),
        .pulse_end         (pulse_end),
        .pulse_count       (pulse_count),
        .last_pulse_cycles (last_pulse_cycles),
        .loaded_q          (loaded)
    );

    sequencer_mutant u_mutant (
        .clock             (clock),
        .reset_n           (reset_n),
        .scan_en           (1'b0),
        .run               (run),
        .tile_pulses       (tile_pulses),
        .line_done         (line_done),
        .line_void         (line_void),
        .line_half         (line_half),
        .release_valid     (mutant_release_valid),
        .release_half      (mutant_release_half),
        .lines_ready       (mutant_lines_ready),
        .geometry_ready    (geometry_ready),
        .ctl_start         (mutant_ctl_start),
        .ctl_first         (mutant_ctl_first),
        .ctl_void          (mutant_ctl_void),
        .lane_busy         (lane_busy),
        .lane_done         (lane_done),
        .read_half         (mutant_read_half),
        .drain_start       (mutant_drain_start),
        .drain_done        (drain_done),
        .tile_active       (mutant_tile_active),
        .pulse_active      (mutant_pulse_active),
        .draining          (mutant_draining),
        .tile_done         (mutant_tile_done),
        .pulse_end         (mutant_pulse_end),
        .pulse_count       (mutant_pulse_count),
        .last_pulse_cycles (mutant_last_pulse_cycles)
    );

    // from reset
    logic started = 1'b0;

    always_ff @(posedge clock) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!reset_n);
        end
    end

    // input contract
    // the first two restate the sequencer's own assertions, because the RTL is read without its
    // concurrent assertions, which the formal frontend can't parse
    always_comb begin
        if (reset_n) begin
            // lanes are idle between the sequencer's pulses (Interface, Lane partition ports)
            if (!pulse_active) begin
                assume (lane_busy == 4'b0 && lane_done == 4'b0);
            end

            // the loader finishes a line only into a free half (Interface, Range line)
            if (line_done) begin
                assume (!loaded[line_half]);
            end

            // ctl_busy is high through the cycle of ctl_done and low in that of ctl_start (Interface, Lane partition ports)
            if (LANE_CONTRACT && ctl_start) begin
                assume (lane_done == 4'b0);
            end
        end
    end

    // equal outputs
    always_comb begin
        assert (mutant_release_valid == release_valid);
        assert (mutant_release_half == release_half);
        assert (mutant_lines_ready == lines_ready);
        assert (mutant_ctl_start == ctl_start);
        assert (mutant_ctl_first == ctl_first);
        assert (mutant_ctl_void == ctl_void);
        assert (mutant_read_half == read_half);
        assert (mutant_drain_start == drain_start);
        assert (mutant_tile_active == tile_active);
        assert (mutant_pulse_active == pulse_active);
        assert (mutant_draining == draining);
        assert (mutant_tile_done == tile_done);
        assert (mutant_pulse_end == pulse_end);
        assert (mutant_pulse_count == pulse_count);
        assert (mutant_last_pulse_cycles == last_pulse_cycles);
    end

endmodule
