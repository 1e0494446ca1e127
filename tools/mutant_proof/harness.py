"""Writes UNIT_harness, the unit behind the interface rules that its proof
assumes (ports JSON of the unit on stdin):
  harness.py UNIT reset [bus]
reset: rst_n stays low for at least 8 cycles each time the port rst_n falls.
bus: one configuration access at a time, cfg_write, cfg_addr and cfg_wdata
held from the request to the cycle after cfg_ack, as the top drives them."""
import json
import sys

unit, rules = sys.argv[1], sys.argv[2:]
ports = json.load(sys.stdin)["modules"][unit]["ports"]
held = {"cfg_write", "cfg_addr", "cfg_wdata"} if "bus" in rules else set()

heads = []
links = []
for name, port in ports.items():
    width = len(port["bits"])
    span = f"[{width - 1}:0] " if width > 1 else ""
    heads.append(f"    {port['direction']} wire {span}{name}")
    inner = name
    if name == "rst_n" and "reset" in rules:
        inner = "unit_rst_n"
    elif name == "cfg_req" and "bus" in rules:
        inner = "request"
    elif name in held:
        inner = f"{name}_unit"
    links.append(f"        .{name}({inner})")

lines = [f"module {unit}_harness (", ",\n".join(heads), ");", ""]
if "reset" in rules:
    lines += """    reg [2:0] reset_left;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_left <= 3'd7;
        end else if (reset_left != 3'd0) begin
            reset_left <= reset_left - 3'd1;
        end
    end

    wire unit_rst_n = rst_n & (reset_left == 3'd0);
""".splitlines()
if "bus" in rules:
    widths = {name: len(ports[name]["bits"]) for name in held}
    lines += ["", "    reg holding;", "    reg ack_before;"]
    lines += [f"    reg [{widths[n] - 1}:0] {n}_held;" if widths[n] > 1 else f"    reg {n}_held;"
              for n in sorted(held)]
    lines += """
    wire request = cfg_req & ~holding;

    always @(posedge clk) begin
        if (!RESET) begin
            holding <= 1'b0;
            ack_before <= 1'b0;
        end else begin
            ack_before <= cfg_ack;
            if (request) begin
                holding <= 1'b1;
            end else if (ack_before) begin
                holding <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (request) begin""".replace("RESET", "unit_rst_n" if "reset" in rules else "rst_n").splitlines()
    lines += [f"            {n}_held <= {n};" for n in sorted(held)]
    lines += ["        end", "    end", ""]
    lines += [f"    wire {'[' + str(widths[n] - 1) + ':0] ' if widths[n] > 1 else ''}{n}_unit = "
              f"holding ? {n}_held : {n};" for n in sorted(held)]
lines += ["", f"    {unit} u_unit (", ",\n".join(links), "    );", "", "endmodule"]
print("\n".join(lines))
