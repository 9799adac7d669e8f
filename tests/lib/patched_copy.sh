# ==========================================================================
# patched_copy.sh : RTL copy with one bad-case patch applied
# ==========================================================================

# $1 repository root, $2 patch, $3 work folder. Prints the copy's folder,
# holding rtl/ and models/, and fails if the patch does not apply or
# changes nothing.
patched_copy() {
    local root=$1 patch_file=$2 work=$3 name copy
    name=$(basename "$patch_file" .patch)
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$root/models" "$copy"/
    if ! patch -p1 --batch --forward --silent -d "$copy" < "$patch_file" > /dev/null; then
        echo "$name does not apply" >&2
        return 1
    fi
    if diff -rq "$root/rtl" "$copy/rtl" > /dev/null && diff -rq "$root/models" "$copy/models" > /dev/null; then
        echo "$name changes nothing" >&2
        return 1
    fi
    echo "$copy"
}
