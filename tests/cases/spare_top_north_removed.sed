/^COMPONENTS/,/^END COMPONENTS/{
/^ *- spare_north_/d
}
