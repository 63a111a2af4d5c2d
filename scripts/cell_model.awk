/^[ \t]*specify/ {
  skip = 1
}

skip {
  if ($0 ~ /^[ \t]*endspecify/) {
    skip = 0
  }
  next
}

# A register output gets output_delay when it is given, so that registers behind a zero-delay clock gate
# sample before their drivers change.
output_delay != "" && /^[ \t]*buf[ \t]*\((Q|QN),/ {
  sub(/buf[ \t]*\(/, "buf #(" output_delay ") (")
}

{
  print
}

# Icarus 12 leaves the delayed nets of timing checks undriven, so each is driven from its pin here.
/^[ \t]*wire[ \t]+delayed_/ {
  list = $0
  sub(/^[ \t]*wire[ \t]+/, "", list)
  sub(/;.*/, "", list)
  count = split(list, names, ",")
  for (i = 1; i <= count; i++) {
    name = names[i]
    gsub(/[ \t]/, "", name)
    if (name ~ /__bar$/) {
      continue
    }
    source = name
    sub(/^delayed_/, "", source)
    print "\tassign " name " = " source ";"
  }
}
