// Runs the reference model on the cases that check_model.py writes
`timescale 1ns/1ps
module csu_model_check;
    import csu_model_pkg::*;

    initial begin
        string path;
        string kind;
        int file;
        int count;
        int cases;

        if (!$value$plusargs("cases=%s", path)) begin
            $error("no +cases=FILE");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $error("cannot open %s", path);
            $finish;
        end
        cases = 0;

        while ($fscanf(file, "%s", kind) == 1) begin
            cases++;

            // Front end and fit on a sweep of sample pairs
            if (kind == "FE") begin
                bit [31:0] nco;
                bit [31:0] start;
                bit [31:0] rate;
                int shift;
                int pair_count;
                bit [23:0] pairs[];
                shortint e[2048];
                int fit_offset;
                int fit_rate;
                count = $fscanf(file, "%h %h %h %d %d", nco, start, rate, shift, pair_count);
                pairs = new[pair_count];
                for (int k = 0; k < pair_count; k++)
                    count = $fscanf(file, "%h", pairs[k]);
                csu_front_end(pairs, nco, start, rate, 4'(shift), e);
                csu_fit(e, fit_offset, fit_rate);
                for (int n = 0; n < 2048; n++)
                    $display("E %0d %0d", n, e[n]);
                $display("FIT %0d %0d", fit_offset, fit_rate);
            end

            // Fit alone on a given record
            else if (kind == "FIT") begin
                shortint e[2048];
                int value;
                int fit_offset;
                int fit_rate;
                for (int n = 0; n < 2048; n++) begin
                    count = $fscanf(file, "%d", value);
                    e[n] = shortint'(value);
                end
                csu_fit(e, fit_offset, fit_rate);
                $display("FIT %0d %0d", fit_offset, fit_rate);
            end

            // Update lanes
            else if (kind == "UPD") begin
                int values[6];
                shortint e[2048];
                bit [15:0] old_code[2048];
                bit [15:0] new_code[2048];
                int value;
                count = $fscanf(file, "%d %d %d %d %d %d", values[0], values[1], values[2],
                                values[3], values[4], values[5]);
                for (int n = 0; n < 2048; n++) begin
                    count = $fscanf(file, "%d", value);
                    e[n] = shortint'(value);
                end
                for (int n = 0; n < 2048; n++) begin
                    count = $fscanf(file, "%d", value);
                    old_code[n] = 16'(value);
                end
                csu_update(e, old_code, shortint'(values[0]), shortint'(values[1]), shortint'(values[2]),
                           shortint'(values[3]), shortint'(values[4]), shortint'(values[5]), new_code);
                for (int n = 0; n < 2048; n++)
                    $display("C %0d %0d", n, new_code[n]);
            end

            // Init ramp
            else if (kind == "RAMP") begin
                int start;
                int step;
                bit [15:0] new_code[2048];
                count = $fscanf(file, "%d %d", start, step);
                csu_ramp(16'(start), shortint'(step), new_code);
                for (int n = 0; n < 2048; n++)
                    $display("C %0d %0d", n, new_code[n]);
            end

            // Solver
            else if (kind == "SOLVE") begin
                int enable;
                int gain_offset;
                int gain_rate;
                int fit_offset[6];
                int fit_rate[6];
                shortint delta_offset[6];
                shortint delta_rate[6];
                count = $fscanf(file, "%d %d %d", enable, gain_offset, gain_rate);
                for (int k = 0; k < 6; k++)
                    count = $fscanf(file, "%d %d", fit_offset[k], fit_rate[k]);
                csu_solver(fit_offset, fit_rate, 6'(enable), shortint'(gain_offset), shortint'(gain_rate),
                           delta_offset, delta_rate);
                for (int k = 0; k < 6; k++)
                    $display("D %0d %0d %0d", k, delta_offset[k], delta_rate[k]);
            end

            // Player strobes over a sweep and its retrace
            else if (kind == "PLAY") begin
                int playing;
                int park;
                longint next_start;
                int idle;
                int value;
                bit [15:0] codes[2048];
                count = $fscanf(file, "%d %d %d %d", playing, park, next_start, idle);
                for (int n = 0; n < 2048; n++) begin
                    count = $fscanf(file, "%d", value);
                    codes[n] = 16'(value);
                end
                for (int n = 0; n <= LAST_SLOT + 1; n++)
                    if (player_load(n, 1'(playing), 1'(park), next_start))
                        $display("P %0d %0d", n, player_code(n, codes, 16'(idle)));
            end

            // CONTROL read-back
            else if (kind == "CONTROL") begin
                bit [31:0] written;
                count = $fscanf(file, "%h", written);
                $display("R %0d", control_read(written));
            end

            else if (kind == "TABLE") begin
                fill_quarter_table();
                for (int i = 0; i < 256; i++)
                    $display("T %0d %0d", i, quarter_table[i]);
            end

            else begin
                $error("unknown case kind %s", kind);
            end
            $display("END");
        end
        $fclose(file);
        $display("CASES %0d", cases);
        $finish;
    end

endmodule
