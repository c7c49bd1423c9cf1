"""Simple reStructuredText tables for the generated documents."""


def table(rows):
    """A simple table whose first row is the header. A cell may hold several
    lines; the rows below its first line then leave the other cells empty."""
    cells = [[str(cell).split("\n") for cell in row] for row in rows]
    widths = [max(len(line) for row in cells for line in row[column])
              for column in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        for part in range(max(len(cell) for cell in row)):
            words = [cell[part] if part < len(cell) else "" for cell in row]
            lines.append("  ".join(word.ljust(width) for word, width in zip(words, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)
