# Plants one floorplan fault into a routed DEF, read twice:
#   awk -v fault=NAME -f floorplan_fault.awk in.def in.def > bad.def
# The first pass notes the die and the fixed places, the second writes the
# copy. Exits 1 when the fault finds nothing to change.

BEGIN {
  wanted["outline"] = 1
  wanted["pin-order"] = 2
  wanted["south-pin"] = 1
  wanted["west-pin"] = 1
  wanted["channel"] = 1
  wanted["partition-flip"] = 1
  wanted["bank-flip"] = 1
  wanted["bank-move"] = 1
  wanted["signal-layers"] = 2
  wanted["intrusion"] = 1
  wanted["strap-layer"] = 1
  if (!(fault in wanted)) {
    print "floorplan_fault.awk: unknown fault '" fault "'" > "/dev/stderr"
    exit 1
  }
}

# first pass
FNR == NR {
  if ($1 == "DIEAREA") {
    die_width = $7
    die_height = $8
  }
  if ($1 == "-") {
    name = $2
    if ($5 == "FIXED" || $5 == "PLACED") {
      place_x[name] = $7
      place_y[name] = $8
    }
  }
  if ($1 == "+" && $2 == "FIXED") {
    pin_x[name] = $4
  }
  if ($1 == "SPECIALNETS") {
    nextfile
  }
  next
}

# sections
$1 == "COMPONENTS" || $1 == "PINS" || $1 == "SPECIALNETS" || $1 == "NETS" {
  section = $1
}
$1 == "END" {
  section = ""
}
$1 == "-" {
  name = $2
}

# die 10% taller, so no longer 1.6:1
fault == "outline" && $1 == "DIEAREA" {
  $8 = int(die_height * 1.1)
  planted++
}

# the first two correlation pins trade places
fault == "pin-order" && section == "PINS" && $1 == "+" && $2 == "FIXED" \
    && (name == "corr_valid" || name == "corr_ready") {
  $4 = pin_x[name == "corr_valid" ? "corr_ready" : "corr_valid"]
  planted++
}

# a command pin on the north edge
fault == "south-pin" && section == "PINS" && $1 == "+" && $2 == "FIXED" && name == "cmd_valid" {
  $5 = die_height - 600
  planted++
}

# the strobe pin on the east edge
fault == "west-pin" && section == "PINS" && $1 == "+" && $2 == "FIXED" && name == "meas_strobe" {
  $4 = die_width - 600
  planted++
}

# the last partition 1 um east, which widens its channel to 30.76 um
fault == "channel" && section == "COMPONENTS" && $2 == "u_part3" {
  $7 += 1000
  planted++
}

# the first partition mirrored, so its pins face north
fault == "partition-flip" && section == "COMPONENTS" && $2 == "u_part0" {
  $10 = "FS"
  planted++
}

# an upper memory bank mirrored like the lower one
fault == "bank-flip" && section == "COMPONENTS" && $2 == "u_obs_buffers.u_buffer1.u_bank1.u_macro" {
  $10 = "FS"
  planted++
}

# an upper memory bank 20 um farther from its lower bank
fault == "bank-move" && section == "COMPONENTS" && $2 == "u_obs_buffers.u_buffer0.u_bank1.u_macro" {
  $8 += 20000
  planted++
}

# one signal wire on Metal1 and one on TopMetal2
fault == "signal-layers" && section == "NETS" && !below && /(ROUTED|NEW) Metal2 \( [0-9]+ [0-9]+ \) \( /{
  sub(/ Metal2 /, " Metal1 ")
  below = 1
  planted++
}
fault == "signal-layers" && section == "NETS" && !above && /(ROUTED|NEW) Metal5 \( [0-9]+ [0-9]+ \) \( /{
  sub(/ Metal5 /, " TopMetal2 ")
  above = 1
  planted++
}

# a 10 um signal wire well inside the second partition
fault == "intrusion" && section == "NETS" && !inside && /NEW Metal3 \( [0-9]+ [0-9]+ \) \( /{
  x = place_x["u_part1"] + 400000
  y = place_y["u_part1"] + 800000
  sub(/\( [0-9]+ [0-9]+ \) \( .*\)/, "( " x " " y " ) ( " (x + 10000) " * )")
  inside = 1
  planted++
}

# a TopMetal1 strap on Metal5
fault == "strap-layer" && section == "SPECIALNETS" && !strap \
    && /(ROUTED|NEW) TopMetal1 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( /{
  sub(/ TopMetal1 /, " Metal5 ")
  strap = 1
  planted++
}

{ print }

END {
  if (planted != wanted[fault]) {
    print "floorplan_fault.awk: " fault " changed " planted + 0 " lines, not " wanted[fault] > "/dev/stderr"
    exit 1
  }
}
