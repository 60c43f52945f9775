/^COMPONENTS/,/^END COMPONENTS/{
/^ *- spare_[a-z0-9]*_0_0_xor0 /d
}
