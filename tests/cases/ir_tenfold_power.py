# every instance draws ten times its full-load power, which the grid cannot carry within the limit
def mutate(text):
    lines = text.splitlines()
    header = lines[0].split("\t")
    total = header.index("total")
    for number, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        fields[total] = f"{float(fields[total]) * 10:.6e}"
        lines[number] = "\t".join(fields)
    print(f"case: {len(lines) - 1} instances at ten times their power")
    return "\n".join(lines) + "\n"
