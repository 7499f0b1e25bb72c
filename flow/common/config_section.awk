# ============================================================================
# config_section.awk: print one ruled section of a config.mk
# ============================================================================
# A section starts at a title line that follows a ruled line.

previous ~ /^# -+$/ && /^# [A-Z]/ {
  current = $2
}

{
  previous = $0
}

current == section
