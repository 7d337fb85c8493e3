import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    moves = []
    with open(options.change) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["register"]:
                if len(words) != 3:
                    print(f"eco-reference: FAIL  unread line: {line.strip()}")
                    return 1
                moves.append((words[1].replace("\\", ""), words[2].replace("\\", "")))
    with open(options.netlist) as handle:
        text = handle.read()

    # An instance name with a '$' or brackets is an escaped identifier, which ends at the next space.
    for register, spare in moves:
        pattern = re.compile(r"(?<=\s)" + re.escape("\\" + register + " ") + r"|(?<=\s)" + re.escape(register) + r"(?=\s)")
        text, count = pattern.subn(spare + " ", text)
        if count != 1:
            print(f"eco-reference: FAIL  {register} named {count} times in {options.netlist}")
            return 1
        print(f"eco-reference: {register} takes the name {spare}")
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"eco-reference: {len(moves)} registers renamed, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
