import re

NUMBER = re.compile(r"^[-+0-9./% ]+$")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if NUMBER.match(str(cell)) else str(cell).ljust(width)
                               for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)
