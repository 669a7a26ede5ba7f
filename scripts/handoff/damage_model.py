# Copy of a timing model with the setup arc of one pin moved, for the model check to reject
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("output")
parser.add_argument("--pin", required=True)
parser.add_argument("--shift", type=float, required=True, help="ps")
args = parser.parse_args()

text = open(args.model).read()
start = text.find(f'pin("{args.pin}")')
setup = text.find("timing_type : setup_rising;", start)
end = text.find("}\n      }\n", setup)
if start < 0 or setup < 0 or end < 0 or text.find("pin(", start + 1) < setup:
    sys.exit(f"ERROR damage_model: no setup arc on pin {args.pin} in {args.model}")


def moved(match):
    return f'values("{float(match.group(1)) + args.shift:.5f}")'


arc = re.sub(r'values\("([-\d.]+)"\)', moved, text[setup:end])
with open(args.output, "w") as channel:
    channel.write(text[:setup] + arc + text[end:])
