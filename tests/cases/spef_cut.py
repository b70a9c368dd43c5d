import sys

# about half the lines, ending on a resistor or capacitor inside a net
source, target = sys.argv[1:3]
lines = open(source).readlines()
cut = len(lines) // 2
while not lines[cut - 1][:1].isdigit():
    cut += 1
open(target, "w").writelines(lines[:cut])
