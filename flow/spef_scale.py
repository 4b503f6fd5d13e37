"""Scales the capacitances of a SPEF file by one factor.

The platform's extraction rules hold one nominal model, and sign-off takes the slow and fast
corners' RC as that capacitance times 1.12 and 0.88. The hand-off parasitics follow the same rule.
"""
import sys


def main():
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    in_cap = False
    nets = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0] == "*D_NET":
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
                nets += 1
            elif words and words[0] == "*CAP":
                in_cap = True
            elif words and words[0].startswith("*") and words[0] != "*CAP":
                in_cap = False
            elif in_cap and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            writer.write(line)
    if nets == 0:
        sys.exit(f"spef_scale: no net in {source}")
    print(f"spef_scale: {nets} nets of {source} scaled by {factor}")


if __name__ == "__main__":
    main()
