# Verilog top that instantiates the cluster's timing model, with every port of the netlist
import re
import sys

netlist, output = sys.argv[1:]
text = open(netlist).read()
header = re.search(r"module viu_cluster \((.*?)\);(.*?)\n\s*\n", text, re.S)
if not header:
    sys.exit(f"ERROR model_wrapper: no module viu_cluster in {netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", header.group(2), re.M)
if sorted(name for _, _, name in declarations) != sorted(ports):
    sys.exit(f"ERROR model_wrapper: {netlist} declares {len(declarations)} of {len(ports)} ports")

with open(output, "w") as channel:
    channel.write(f"module viu_cluster_model_check ({', '.join(ports)});\n")
    for direction, width, name in declarations:
        channel.write(f"  {direction} {width or ''}{name};\n")
    channel.write("  viu_cluster u_cluster (" + ", ".join(f".{name}({name})" for name in ports) + ");\n")
    channel.write("endmodule\n")
