# Port timing of a timing model held against the flat session of the same corner
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("flat", help="port timing of the flat session")
parser.add_argument("model", help="port timing of the model's read-back")
parser.add_argument("--tolerance", type=float, required=True, help="ps either way")
parser.add_argument("--setup-margin", type=float, required=True,
                    help="ps by which a setup slack in the model may fall below the flat one")
args = parser.parse_args()


def fail(message):
    sys.exit(f"ERROR compare_ports: {message}")


def table(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("input", "output") or fields[1] in ports:
            fail(f"{path} line {number} unparsed: {line.strip()!r}")
        try:
            ports[fields[1]] = (fields[0], [None if field == "-" else float(field) for field in fields[2:]])
        except ValueError:
            fail(f"{path} line {number} unparsed: {line.strip()!r}")
    if not ports:
        fail(f"{path} holds no ports")
    return ports


flat = table(args.flat)
model = table(args.model)
if flat.keys() != model.keys():
    missing = sorted(flat.keys() - model.keys())[:5]
    extra = sorted(model.keys() - flat.keys())[:5]
    fail(f"ports differ: {missing} only in {args.flat}, {extra} only in {args.model}")

# The read-back copies each port's arrival or required time from the flat session, so the two sides
# differ only where the model's arcs do, which the slacks show. The model's arcs into outputs come out
# later than the flat paths, so a setup slack may stand lower in the model by the margin, never higher.
compared = 0
worst = (0.0, "")
failing = []
for port, (direction, values) in sorted(flat.items()):
    checks = ("late time", "early time", "setup slack", "hold slack")
    for check, flat_value, model_value in zip(checks, values, model[port][1]):
        label = f"{direction} {port} {check}"
        if (flat_value is None) != (model_value is None):
            failing.append(f"{label}: timed on one side only ({flat_value} flat, {model_value} model)")
            continue
        if flat_value is None:
            continue
        compared += 1
        difference = model_value - flat_value
        low = args.tolerance + (args.setup_margin if check == "setup slack" else 0)
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if difference > args.tolerance or difference < -low:
            failing.append(f"{label}: {model_value:.1f} ps in the model, {flat_value:.1f} ps flat")

print(f"{args.model} against {args.flat}: {len(flat)} ports, {compared} figures compared, worst difference "
      f"{worst[0]:+.1f} ps ({worst[1] or 'none'}), {len(failing)} outside {args.tolerance:g} ps "
      f"(setup {args.tolerance + args.setup_margin:g} ps below)")
for line in failing[:20]:
    print("  " + line)
if compared == 0 or failing:
    sys.exit(1)
