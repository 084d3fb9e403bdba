# Inputs of the flat checks, sourced by their shell scripts

# Signoff's corner folders carry the kit's corner names
kit_corner() {
    case "$1" in
        slow) echo slow_1p08V_125C ;;
        fast) echo fast_1p32V_m40C ;;
    esac
}

# Parasitics of one level at one corner
spef_for() {
    local explicit=$1 folder=$2 corner=$3
    if [ -n "$explicit" ]; then
        echo "${explicit//\{corner\}/$corner}"
    elif [ -f "$folder/parasitics/$(kit_corner "$corner").spef" ]; then
        echo "$folder/parasitics/$(kit_corner "$corner").spef"
    else
        echo "$folder/parasitics/$corner.spef"
    fi
}
