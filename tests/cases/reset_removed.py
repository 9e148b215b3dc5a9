import sys

LINE = "      prof_valid <= 1'b0;\n"


# Copies the packer with the reset of prof_valid removed, so prof_valid stays unknown after reset.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_removed.py SOURCE OUT")
    source, out = sys.argv[1:]
    text = open(source).read()
    if text.count(LINE) != 1:
        sys.exit(f"{source} does not hold the reset line of prof_valid exactly once")
    with open(out, "w") as file:
        file.write(text.replace(LINE, ""))
    print(f"{out}: reset of prof_valid removed")


if __name__ == "__main__":
    main()
