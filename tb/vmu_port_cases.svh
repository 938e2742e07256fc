// Vicosa-VMU port cases
